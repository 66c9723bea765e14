#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from own_common import ROOT, CannotRun

MATCH_FLOOR = 0.95
STREAM_SECTION = re.compile(r"^(\d+): adds and removes offered every cycle$", re.M)
STREAM_SUMMARY = re.compile(r"^workload: (\d+) updates on the grid in (\d+) cycles.*$", re.M)
SAIF_NET = re.compile(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\) .*\(TC (\d+)\)\)")
DUT = re.compile(r"^\s*obe\s+(\w+)\s*\(", re.M)

# The SAIF writer counts from time zero, so each run closes its trace at one end of the window and
# the window's figures are the differences of the two files.
TRACE_MAIN = """#include <cstdlib>
#include <memory>
#include "Vobe_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vobe_tb>(context.get());
  const char* path = std::getenv("TRACE_SAIF");
  const char* stop_text = std::getenv("TRACE_STOP_PS");
  const uint64_t stop = stop_text ? std::strtoull(stop_text, nullptr, 10) : 0;
  VerilatedSaifC trace;
  bool tracing = path && stop > 0;
  if (tracing) {
    top->trace(&trace, 99);
    trace.open(path);
  }
  while (!context->gotFinish()) {
    top->eval();
    if (tracing) {
      trace.dump(context->time());
      if (context->time() >= stop) {
        trace.close();
        tracing = false;
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  if (tracing) trace.close();
  top->final();
  return 0;
}
"""

# Flops are the masters with a CLK pin and a Q or QN output, clock gates those with GCLK.
NETLIST_LIST = """read_db {%(odb)s}
set block [ord::get_db_block]
set stream [open {%(list)s} w]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}} {
    puts $stream "input\\t[$bterm getName]"
  }
}
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $kinds $master_name]} {
    set outputs {}
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs [$mterm getName]
      } elseif {[$mterm getName] eq "CLK"} {
        set clocked 1
      }
    }
    set kind ""
    if {[$master isBlock]} {
      set kind macro
    } elseif {"GCLK" in $outputs} {
      set kind gate
    } elseif {$clocked && ("Q" in $outputs || "QN" in $outputs)} {
      set kind flop
    }
    dict set kinds $master_name [list $kind $outputs]
  }
  lassign [dict get $kinds $master_name] kind outputs
  if {$kind ne ""} {
    puts $stream "$kind\\t[$inst getName]\\t$master_name\\t[join $outputs ,]"
  }
}
close $stream
"""


# Each tool runs in a process group of its own, so that a time-out also ends the compilers that
# Verilator starts.
def run(command, log, timeout, env=None):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True,
                                   env=env)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            raise
    if process.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-5:]
        raise CannotRun(f"{command[0]} exited with {process.returncode}, see {log}\n" + "\n".join(tail))


# Bits of the design under the bench, by RTL path with '.' between scopes: (time high, transitions).
def read_saif(path, scope):
    scopes = []
    kinds = []
    bits = {}
    duration = None
    prefix = "/".join(scope) + "/"
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                scopes.append(text.split()[1])
                kinds.append("instance")
            elif text == "(NET":
                kinds.append("net")
            elif text == ")":
                if kinds and kinds.pop() == "instance":
                    scopes.pop()
            elif text.startswith("(DURATION "):
                duration = int(text[10:].rstrip(")"))
            else:
                found = SAIF_NET.match(text)
                if found:
                    path_name = "/".join(scopes) + "/" + found.group(1).replace("\\", "")
                    if path_name.startswith(prefix):
                        name = path_name[len(prefix):].replace("/", ".")
                        bits[name] = (int(found.group(2)), int(found.group(3)))
    return bits, duration


# The database escapes the brackets of a flat instance name, the trace does not.
def plain(name):
    return name.replace("\\", "")


# A unit that synthesis keeps as a module joins its cells' names to the path with a slash, where the
# trace has a dot.
def traced(name):
    return plain(name).replace("/", ".")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Register and port activity of the bench's workload run, "
                                                 "as OpenSTA commands for the netlist of a layout database.")
    parser.add_argument("odb")
    parser.add_argument("--out", default=str(ROOT / "build/own_checks/workload_activity"))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    args = parser.parse_args()

    start = time.time()
    for tool in ("openroad", "verilator"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    odb = Path(args.odb).resolve()
    if not odb.is_file():
        raise CannotRun(f"{odb} is missing")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    activity_file = out / "activity.tcl"
    for name in ("activity.tcl", "netlist.tsv", "start.saif", "stop.saif", "bench.log", "start.log", "stop.log"):
        (out / name).unlink(missing_ok=True)

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    runs = [entry.split() for entry in bench["plusargs"] if entry.split()[0] == "+test=workload"]
    if len(runs) != 1:
        raise CannotRun("design.json lists no single +test=workload run")
    plusargs = runs[0]
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    period_ps = round(1000 * clocks["core_clk"])
    bench_text = "\n".join((ROOT / path).read_text() for path in bench["files"])
    instance = DUT.search(bench_text)
    if instance is None:
        raise CannotRun("no instance of obe in the testbench")
    scope = ["TOP", bench["top"], instance.group(1)]

    # NETLIST
    (out / "netlist.tcl").write_text(NETLIST_LIST % {"odb": odb, "list": out / "netlist.tsv"})
    run(["openroad", "-no_init", "-exit", str(out / "netlist.tcl")], out / "netlist.log", args.timeout)
    flops = []
    gates = []
    macros = []
    inputs = []
    for line in (out / "netlist.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "input":
            if fields[1] not in clocks:
                inputs.append(fields[1])
        elif fields[0] == "flop":
            flops.append((fields[1], fields[2], [pin for pin in fields[3].split(",") if pin in ("Q", "QN")]))
        elif fields[0] == "gate":
            gates.append(fields[1])
        elif fields[0] == "macro":
            macros.append((fields[1], fields[3].split(",")))
    if not flops:
        raise CannotRun(f"{odb.name} holds no flop")
    print(f"workload_activity: {odb.name}, {len(flops)} flops, {len(gates)} clock gates, {len(macros)} macros, "
          f"{len(inputs)} inputs besides the clocks")

    # BENCH BUILD
    models = [ROOT / f"tb/macros/{name}.v" for name in design["macros"]] + [ROOT / "tests/cases/scan_shift_icg.v"]
    sources = models + [ROOT / path for path in design["files"]] + [ROOT / path for path in bench["files"]]
    shutil.rmtree(out / "verilator", ignore_errors=True)
    (out / "verilator").mkdir()
    (out / "verilator/main.cpp").write_text(TRACE_MAIN.replace("Vobe_tb", f"V{bench['top']}"))
    # Without -fno-gate, Verilator 5.046 stops in V3Localize on the traced build of this design.
    build = ["verilator", "--cc", "--exe", "--build", "--timing", "-j", "4", "--top-module", bench["top"],
             "-o", "bench", "--Mdir", str(out / "verilator"), "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
             "--trace-saif", "-fno-gate", "--trace-max-array", "65536", "--trace-max-width", "65536",
             *map(str, sources), str(out / "verilator/main.cpp")]
    begin = time.time()
    run(build, out / "verilator.log", args.timeout)
    print(f"workload_activity: Verilator build with SAIF tracing {time.time() - begin:.0f} s")

    # WINDOW
    # Edge k of core_clk rises at (k - 0.5) periods. The stream's first operation is accepted at the
    # edge after the section line, so the window runs from the fall before it to the fall after the
    # last acceptance and holds exactly the stream's cycles.
    simulator = [str(out / "verilator/bench"), "+verilator+seed+1", *plusargs]
    run(simulator, out / "bench.log", args.timeout)
    log = (out / "bench.log").read_text()
    if "BENCH PASS" not in log:
        raise CannotRun(f"the workload run did not pass, see {out / 'bench.log'}")
    section = STREAM_SECTION.search(log)
    summary = STREAM_SUMMARY.search(log)
    if section is None or summary is None:
        raise CannotRun("the workload run printed no stream section or summary, so the window is missing")
    first_edge = int(section.group(1)) + 1
    cycles = int(summary.group(2))
    if cycles <= 0:
        raise CannotRun("the workload's stream has no cycles")
    window = ((first_edge - 1) * period_ps, (first_edge - 1 + cycles) * period_ps)
    print(f"workload_activity: bench {' '.join(plusargs)}: {section.group(0)}")
    print(f"workload_activity: bench {summary.group(0)}")
    print(f"workload_activity: window core_clk edges {first_edge} to {first_edge + cycles - 1}, {cycles} cycles, "
          f"{window[0] / 1000:.1f} to {window[1] / 1000:.1f} ns")

    # TRACES
    def traced_run(name, stop_ps):
        environment = dict(os.environ, TRACE_SAIF=str(out / f"{name}.saif"), TRACE_STOP_PS=str(stop_ps))
        run(simulator, out / f"{name}.log", args.timeout, environment)
        if (out / f"{name}.log").read_text() != log:
            raise CannotRun(f"the traced run {name} printed other lines than the untraced one")
        return read_saif(out / f"{name}.saif", scope)

    begin = time.time()
    with ThreadPoolExecutor(max_workers=2) as pool:
        (before, before_ps), (after, after_ps) = pool.map(traced_run, ("start", "stop"), window)
    if not before or not after or before.keys() != after.keys():
        raise CannotRun("the traces are empty or differ in their signals")
    if (before_ps, after_ps) != window:
        raise CannotRun(f"the traces end at {before_ps} and {after_ps} ps, not at the window's ends {window}")
    duration = window[1] - window[0]

    def activity(name):
        high_before, toggles_before = before[name]
        high_after, toggles_after = after[name]
        return (toggles_after - toggles_before) / cycles, (high_after - high_before) / duration

    clock_toggles, _ = activity("core_clk")
    if abs(clock_toggles - 2.0) > 1e-9:
        raise CannotRun(f"core_clk makes {clock_toggles:.4f} transitions a cycle in the window, not 2")
    _, valid_duty = activity("op_valid")
    if valid_duty < 0.99:
        raise CannotRun(f"op_valid is high for {valid_duty:.3f} of the window, so it holds no steady stream")
    toggling = sum(1 for name in after if activity(name)[0] > 0)
    if not any(0 < activity(name)[0] < 1.99 for name in after):
        raise CannotRun("nothing but the clocks toggles in the window, so the trace is empty")
    print(f"workload_activity: traces of {len(after)} bits in {time.time() - begin:.0f} s, {toggling} toggle in "
          f"the window, op_valid high {100 * valid_duty:.2f}% of it")

    # MATCH
    commands = []
    flop_hits = 0
    flop_rates = []
    groups = defaultdict(list)
    unmatched = []
    for name, master, outputs in flops:
        register = traced(name).split("$")[0]
        if register not in after:
            unmatched.append(name)
            continue
        flop_hits += 1
        rate, duty = activity(register)
        flop_rates.append((rate, duty))
        groups[re.sub(r"\[\d+\]", "[]", register)].append(rate)
        for pin in outputs:
            pin_duty = 1.0 - duty if pin == "QN" else duty
            commands.append(("pins", f"{name}/{pin}", rate, pin_duty))

    gate_hits = 0
    enable_duties = []
    clock_rates = []
    for name in gates:
        if f"{traced(name)}.GCLK" not in after or f"{traced(name)}.ENA" not in after:
            unmatched.append(name)
            continue
        gate_hits += 1
        rate, duty = activity(f"{traced(name)}.GCLK")
        enable_duties.append(activity(f"{traced(name)}.ENA")[1])
        clock_rates.append(rate)
        commands.append(("pins", f"{name}/GCLK", rate, duty))

    macro_pins = 0
    macro_total = 0
    for name, outputs in macros:
        for pin in outputs:
            macro_total += 1
            if f"{traced(name)}.{plain(pin)}" in after:
                macro_pins += 1
                rate, duty = activity(f"{traced(name)}.{plain(pin)}")
                commands.append(("pins", f"{name}/{pin}", rate, duty))

    input_hits = 0
    for port in inputs:
        if plain(port) in after:
            input_hits += 1
            rate, duty = activity(plain(port))
            commands.append(("input_ports", port, rate, duty))

    share = flop_hits / len(flops)
    print(f"workload_activity: flops matched by instance name {flop_hits} of {len(flops)} ({100 * share:.2f}%)")
    print(f"workload_activity: clock gates matched {gate_hits} of {len(gates)}, macro outputs {macro_pins} of "
          f"{macro_total}, inputs {input_hits} of {len(inputs)}")
    for name in unmatched[:5]:
        print(f"workload_activity: not in the trace: {name}")
    if flop_rates:
        mean_rate = sum(rate for rate, _ in flop_rates) / len(flop_rates)
        mean_duty = sum(duty for _, duty in flop_rates) / len(flop_rates)
        print(f"workload_activity: flop outputs {mean_rate:.4f} transitions a cycle and duty {mean_duty:.3f} "
              f"on average, {sum(1 for rate, _ in flop_rates if rate == 0)} never toggle")
    if enable_duties:
        print(f"workload_activity: clock gate enables high {100 * sum(enable_duties) / len(enable_duties):.1f}% "
              f"of the window on average ({100 * min(enable_duties):.1f} to {100 * max(enable_duties):.1f}%), "
              f"gated clocks {sum(clock_rates) / len(clock_rates):.3f} transitions a cycle")
    busiest = sorted(groups.items(), key=lambda item: -sum(item[1]))[:8]
    for register, rates in busiest:
        print(f"workload_activity: {register}: {len(rates)} bits, {sum(rates):.1f} transitions a cycle in all")
    if share < MATCH_FLOOR:
        raise CannotRun(f"only {100 * share:.2f}% of the netlist's flops are in the trace, "
                        f"{100 * MATCH_FLOOR:.0f}% are needed")

    # ACTIVITY FILE
    # Activities are transitions per core_clk cycle. Combinational nets are left to OpenSTA, which
    # propagates them from these pins.
    with open(activity_file, "w") as stream:
        stream.write(f"# {len(commands)} pins and ports of {odb.name} from {' '.join(plusargs)}, core_clk edges "
                     f"{first_edge} to {first_edge + cycles - 1}, written by scripts/workload_activity.py\n")
        for option, name, rate, duty in commands:
            stream.write(f"set_power_activity -{option} {tcl_word(name)} -activity {rate:.6g} "
                         f"-duty {min(1.0, max(0.0, duty)):.6g} -clock core_clk\n")
    print(f"workload_activity: {len(commands)} pins and ports written to {activity_file}, "
          f"{time.time() - start:.0f} s in all")
    return 0


if __name__ == "__main__":
    os.chdir(ROOT)
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"ERROR {error}")
        sys.exit(2)
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        sys.exit(2)
