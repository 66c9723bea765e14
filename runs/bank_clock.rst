Banks of one level on one clock branch (trial bank-1)
=====================================================

After the tree of release run rel-13 (commit e886832), the worst setup path at
SS ran from the read data of a level-8 bank to the write data of another bank
of the same level. The tree stage had hung each macro's leaf buffer from the
parent of the flop leaf nearest to it, so the four level-8 banks sat on
different branches below ``clkbuf_1_0_0_core_clk``::

  launch  bank 2 rclk   324.8 ps  (clkbuf_4_0_0, two delay buffers, clkbuf_macro_7)
  capture bank 1 wclk   272.0 ps  (clkbuf_4_4_0, one delay buffer, clkbuf_macro_6)
  clock reconvergence pessimism  16.5 ps
  slack                          -84.5 ps

The paths shared 117 ps of about 300 ps of latency, so the long-life derates
and the banks' different delay buffers took about 53 ps from a loop that
placement had left at -44 ps.

Fix
---

The tree stage now gives each level with more than one bank (levels 7 and 8)
one level buffer at the centre of its banks' clock pins, a copy of the flop
leaf nearest to that centre on the same parent, and each bank's buffer
(BUFx12f) hangs from it. The balance stage treats a level's banks as one
group at the level buffer, so a delay buffer in front of them is shared, and
it leaves the bank buffers at their size. Single macros keep their own leaf
as before.

Trial bank-1 took rel-13's placement (``3_place.odb``, same inputs) and ran
the tree stage with the new scripts at four threads, beside the release run
and another trial.

Results
-------

Slack at SS as the stage logs give it:

==============================  ==================  ==================
Stage                           rel-13              bank-1
==============================  ==================  ==================
Balance, setup                  -84.48 ps           -60.06 ps
Balance, hold                   -45.57 ps           -50.46 ps
Macro groups after balance      9, 298.0 to 307.3   5, 305.0 to 315.3
Tree-stage setup repair         -74.91 ps,          -55.04 ps,
                                TNS -22.0 ns        TNS -21.3 ns
4_cts, setup                    -77.06 ps,          -55.86 ps,
                                TNS -22.8 ns        TNS -22.1 ns
4_cts, hold and hold buffers    +10.01 ps, 4,929    +10.01 ps, 4,916
Global route before its repair  -78.43 ps,          -54.88 ps,
                                TNS -19.8 ns        TNS -18.7 ns
Global route after its repair   -72.27 ps,          -46.81 ps,
                                TNS -10.4 ns        TNS -4.96 ns
Hold at global route            -9.04 ps            -12.81 ps
Global route overflow           0                   0
==============================  ==================  ==================

The worst path after the balance is the same level-8 bank-to-bank loop, now
with 41.7 ps of reconvergence credit and both banks within 13 ps of each
other, so what is left there is the logic of the loop (macro read 249 ps and
about 720 ps of compare, decision and write selection). The total is almost
unchanged, since the other failing endpoints (flop levels, free maps, the
register port's read data) do not involve the banks.

Not run: detailed route, the ECO and sign-off with the new scripts. The
hold at global route is not repaired there in either run, and the ECO
repairs it after routing.
The scripts in the repository differ from the trial's only in two variable
names.
