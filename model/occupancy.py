import argparse
import os
import random
import statistics
import time

from book import ADD, ASK, BID, Book, DONE, FULL, REMOVE, encode, fields, side_key
from tree import (HELD_BOUND, LEVELS, WORD_BOUND, Side, Stream, TreeBook, lockstep,
                  slots_held)

# the rebuild before the choice by reach, the timing rules and the path releases, resume corrected
PREVIOUS = {"rebuild": True, "early_cancel": False, "skip_unwritten": False, "start_rule": "whole",
            "direct": "never", "choice": "spare", "direction": "rule", "path_credit": "never"}
VARIANTS = {
    "frozen": {},
    "shadow": dict(PREVIOUS, policy="shadow"),
    "previous": PREVIOUS,
    "rebuild": {"rebuild": True},
    "serial": {"rebuild": True, "early_cancel": False, "skip_unwritten": False, "direct": "never",
               "engine": "serial"},
}
PARTS = ("cancel", "choice", "census", "traversal", "writes", "restore", "rest")

BASE = 20000                            # lowest tick of every run, far from both ends
WINDOWS = (2, 3, 8, 32, 64, 128, 200, 250)
SIDE_NAMES = ("bid", "ask")


def balanced(low, high):
    # median first, then the medians of each half
    order = []
    spans = [(low, high)]
    while spans:
        wider = []
        for first, last in spans:
            if first > last:
                continue
            middle = (first + last) // 2
            order.append(middle)
            wider += [(first, middle - 1), (middle + 1, last)]
        spans = wider
    return order


class Tally:
    # issue slots held by each update and the engine work behind them
    def __init__(self):
        self.slots = []
        self.held = 0
        self.words = 0
        self.waits = 0
        self.work = 0
        self.census = 0
        self.rejected = 0
        self.cancels = 0
        self.wrong = 0
        self.parts = dict.fromkeys(PARTS, 0)

    def update(self, slots, works):
        self.slots.append(slots)
        spent = 0
        for work in works:
            busy = work.start + work.census + work.resume if work.census or work.resume else 0
            shares = {"cancel": work.cancel, "choice": work.start if busy else 0,
                      "census": work.census, "traversal": work.micro_ops,
                      "writes": work.resume - work.micro_ops,
                      "restore": max(0, work.floor - busy)}
            for name, value in shares.items():
                self.parts[name] += value
            spent += sum(shares.values())
        self.parts["rest"] += slots - spent
        for work in works:
            if work.cause == "none":
                self.rejected += 1
            else:
                self.work += 1
            self.census += work.census > 0
            self.held = max(self.held, work.held)
            self.words = max(self.words, work.words)
            self.waits += work.waits

    def stream(self, stream):
        for slots, works in zip(stream.slots, stream.works):
            self.update(slots, works)
        self.cancels += stream.cancels
        self.wrong += stream.wrong

    def merge(self, other):
        self.slots += other.slots
        self.held = max(self.held, other.held)
        self.words = max(self.words, other.words)
        self.waits += other.waits
        self.work += other.work
        self.census += other.census
        self.rejected += other.rejected
        self.cancels += other.cancels
        self.wrong += other.wrong
        for name in PARTS:
            self.parts[name] += other.parts[name]

    def shares(self):
        return ["%.2f" % (self.parts[name] / len(self.slots)) for name in PARTS]

    def figures(self):
        ordered = sorted(self.slots)
        mean = statistics.mean(ordered)
        return ["%.2f" % mean, ordered[int(0.99 * (len(ordered) - 1))], ordered[-1],
                "%.0f" % (1000.0 / mean), self.work, self.cancels, self.wrong]


def offered(side, operations, options, tally=None, stop=True):
    # Runs operations one a cycle. Returns the live levels before the first
    # refused add and its index, or None and the count of operations.
    tree = Side(side, **options)
    stream = Stream(tree) if tally is not None else None
    for index, (opcode, tick) in enumerate(operations):
        live = tree.live()
        if stream is not None:
            status = stream.issue(operations, index)
        elif opcode == ADD:
            status = tree.add(tick, 1)
        else:
            status = tree.remove(tick)
        if status == FULL and opcode == ADD and stop:
            if stream is not None:
                tally.stream(stream)
            return live, index
    if stream is not None:
        tally.stream(stream)
    return None, len(operations)


def first_refusal(side, ticks, options, tally=None):
    return offered(side, [(ADD, tick) for tick in ticks], options, tally)[0]


def drifting(window, moves):
    # The window holds window + 1 levels between an add and its remove.
    operations = []
    for move in range(moves + window):
        operations.append((ADD, BASE + move))
        if move + 1 > window:
            operations.append((REMOVE, BASE + move - window))
    return operations


def drift(side, window, moves, options, tally=None):
    operations = drifting(window, moves)
    live, index = offered(side, operations, options, tally)
    if live is None:
        return None, moves
    adds = sum(1 for opcode, _ in operations[:index + 1] if opcode == ADD)
    return live, adds - 1 - window


def largest_window(side, moves, options, low=128, high=512):
    # largest window that moves the whole run without a refusal
    while high - low > 1:
        middle = (low + high) // 2
        live, _ = drift(side, middle, moves, options)
        if live is None:
            low = middle
        else:
            high = middle
    return low


def workload(side, seed, options, tally, stream=2000, grid=255):
    # One side of the testbench's mixed run: a grid snapshot loaded median
    # first, 100 removes, then adds and removes that keep 100 to 200 levels,
    # a quarter of the adds starting a run of 3 to 6 neighbouring ticks.
    rng = random.Random(seed)
    ticks = [BASE + index for index in range(grid)]
    operations = [(ADD, ticks[index]) for index in balanced(0, grid - 1)]
    held = set(ticks)
    for _ in range(100):
        tick = rng.choice(sorted(held))
        held.discard(tick)
        operations.append((REMOVE, tick))
    load = len(operations)
    run_left = 0
    run_tick = run_step = 0
    for _ in range(stream):
        adding = len(held) < 100 or (len(held) < 200 and rng.randrange(2) == 0) or run_left > 0
        if adding:
            absent = [tick for tick in ticks if tick not in held]
            if run_left == 0 and rng.randrange(4) == 0:
                run_step = rng.choice((1, -1))
                run_left = 3 + rng.randrange(4)
                run_tick = rng.choice(absent)
            if run_left > 0:
                tick = run_tick
                run_tick += run_step
                run_left -= 1
                if tick in held or not BASE <= tick < BASE + grid:
                    tick = rng.choice(absent)
                    run_left = 0
            else:
                tick = rng.choice(absent)
            held.add(tick)
            operations.append((ADD, tick))
        else:
            tick = rng.choice(sorted(held))
            held.discard(tick)
            operations.append((REMOVE, tick))
    tree = Side(side, **options)
    for index in range(load):
        opcode, tick = operations[index]
        assert (tree.add(tick, 1) if opcode == ADD else tree.remove(tick)) == DONE
    stream = Stream(tree)
    for index in range(load, len(operations)):
        stream.issue(operations, index)
    tally.stream(stream)
    tree.check()


def failing(side, options, tally, count=2000):
    tree = Side(side, **options)
    for index in balanced(0, 199):
        tree.add(BASE + 2 * index, 1)
    operations = [(REMOVE, BASE + 2 * (index % 200) + 1) for index in range(count)]
    stream = Stream(tree)
    stream.run(operations)
    tally.stream(stream)


def refused_burst(side, options, tally, count=2000):
    # adds of absent ticks to a full side
    tree = Side(side, **options)
    for index in balanced(0, 510):
        tree.add(BASE + 2 * index, 1)
    operations = [(ADD, BASE + 2 * (index % 511) + 1) for index in range(count)]
    stream = Stream(tree)
    assert set(stream.run(operations)) == {FULL}
    tally.stream(stream)


def both_ends():
    # adds of 1 to 256, then removes 1, 256, 2, 255 and so on to 64, 193, then 65
    sequence = [(ADD, tick) for tick in range(1, 257)]
    for low in range(1, 65):
        sequence += [(REMOVE, low), (REMOVE, 257 - low)]
    return sequence + [(REMOVE, 65)]


def random_ends(seed=0, count=1500):
    # random adds, then removes alternately of the lowest and the highest held
    rng = random.Random(seed)
    ticks = rng.sample(range(BASE, BASE + 4096), count)
    sequence = [(ADD, tick) for tick in ticks]
    held = sorted(ticks)
    while held:
        sequence.append((REMOVE, held.pop(0 if len(held) % 2 else -1)))
    return sequence


def run(sequence, options, tally, side=ASK):
    tree = Side(side, **options)
    stream = Stream(tree)
    stream.run(sequence)
    tally.stream(stream)
    tree.check()
    return tree


# WORST CASE SEARCH

def refused(tree, tick):
    path = tree.descend(side_key(tree.side, tick))
    level, _, node, went_left = path[-1]
    if level != LEVELS - 1 or went_left is None or node.qty == 0:
        return False
    # a subtree of the path that passes from registers still takes the add
    return not tree.rebuild or tree.clone().add(tick, 1) == FULL


def witness(tree):
    # refused tick with the fewest live levels on its path
    best = None
    for node in tree.slots[LEVELS - 1]:
        if node is None or not node.qty:
            continue
        for key in (node.key - 1, node.key + 1):
            if not 0 <= key <= 0xFFFF:
                continue
            path = tree.descend(key)
            level, _, _, went_left = path[-1]
            if level != LEVELS - 1 or went_left is None:
                continue
            live = sum(1 for entry in path if entry[2].qty)
            if best is None or live < best[0]:
                best = (live, side_key(tree.side, key))
    return None if best is None else best[1]


def strip(tree, tick):
    # A remove off the refused path cannot change that path unless a rebuild
    # may follow, so only path levels and rebuilds are tried on a copy.
    safe = not tree.rebuild
    removes = []
    progress = True
    while progress:
        progress = False
        path = [entry[2].tick for entry in tree.descend(side_key(tree.side, tick))
                if entry[2].qty]
        on_path = set(path)
        order = [held for held, _ in tree.ticks() if held not in on_path] + path
        for held in order:
            if held in on_path or not safe:
                trial = tree.clone()
            else:
                trial = tree
            trial.remove(held)
            if refused(trial, tick):
                tree = trial
                removes.append(held)
                progress = True
            elif trial is tree:
                raise AssertionError("an off-path remove changed the refused path")
            if progress and held in on_path:
                break
    return tree, removes


def evaluate(sequence, options, tally, side=ASK):
    tree = Side(side, **options)
    best = (None, None)
    for index, (opcode, tick) in enumerate(sequence):
        if opcode == ADD:
            live = tree.live()
            if tree.add(tick, 1) == FULL and (best[0] is None or live < best[0]):
                best = (live, sequence[:index + 1])
        else:
            tree.remove(tick)
        tally.update(slots_held(tree), tree.work)

    tick = witness(tree)
    if tick is not None:
        stripped, removes = strip(tree, tick)
        if best[0] is None or stripped.live() < best[0]:
            best = (stripped.live(),
                    sequence + [(REMOVE, held) for held in removes] + [(ADD, tick)])
    return best


def random_sequence(rng):
    span = rng.choice((24, 48, 96, 192, 384, 768, 4096))
    count = rng.randrange(8, min(span, 600))
    ticks = rng.sample(range(BASE, BASE + span), count)
    style = rng.choice(("random", "ascending", "descending", "balanced", "outward"))
    if style == "ascending":
        ticks.sort()
    elif style == "descending":
        ticks.sort(reverse=True)
    elif style == "balanced":
        ticks.sort()
        ticks = [ticks[index] for index in balanced(0, count - 1)]
    elif style == "outward":
        ticks.sort(key=lambda tick: abs(tick - BASE - span // 2))
    sequence = [(ADD, tick) for tick in ticks]

    held = set(ticks)
    remove_share = rng.random()
    for _ in range(rng.randrange(0, 3 * count + 1)):
        if held and rng.random() < remove_share:
            tick = rng.choice(sorted(held))
            held.discard(tick)
            sequence.append((REMOVE, tick))
        else:
            tick = rng.randrange(BASE - span // 4, BASE + span + span // 4)
            held.add(tick)
            sequence.append((ADD, tick))
    return sequence


def mutate(sequence, rng):
    out = list(sequence)
    choice = rng.randrange(6)
    if choice == 0 and len(out) > 2:
        del out[rng.randrange(len(out)):]
    elif choice == 1 and out:
        del out[rng.randrange(len(out))]
    elif choice == 2 and out:
        tick = rng.choice(out)[1] + rng.choice((-2, -1, 1, 2))
        out.insert(rng.randrange(len(out) + 1), (ADD, tick))
    elif choice == 3 and out:
        out.insert(rng.randrange(len(out) + 1), (REMOVE, rng.choice(out)[1]))
    elif choice == 4 and len(out) > 1:
        first, second = rng.sample(range(len(out)), 2)
        out[first], out[second] = out[second], out[first]
    elif out:
        index = rng.randrange(len(out))
        out[index] = (out[index][0], out[index][1] + rng.choice((-1, 1)))
    return out


def refusal_in(sequence, options, side=ASK):
    tree = Side(side, **options)
    lowest = None
    for opcode, tick in sequence:
        if opcode == ADD:
            live = tree.live()
            if tree.add(tick, 1) == FULL and (lowest is None or live < lowest):
                lowest = live
        else:
            tree.remove(tick)
    return lowest


def shrink(sequence, live, options, seconds):
    deadline = time.monotonic() + seconds
    chunk = max(1, len(sequence) // 2)
    while chunk >= 1 and time.monotonic() < deadline:
        index = 0
        while index < len(sequence) and time.monotonic() < deadline:
            trial = sequence[:index] + sequence[index + chunk:]
            found = refusal_in(trial, options)
            if found is not None and found <= live:
                sequence = trial
            else:
                index += chunk
        chunk //= 2
    return sequence


def search(options, seconds, seed, tally):
    rng = random.Random(seed)
    deadline = time.monotonic() + seconds
    best = (None, None)
    restarts = climbs = 0

    def better(found):
        if found[0] is None:
            return False
        if best[0] is None or found[0] < best[0]:
            return True
        return found[0] == best[0] and len(found[1]) < len(best[1])

    while time.monotonic() < deadline:
        found = evaluate(random_sequence(rng), options, tally)
        restarts += 1
        if better(found):
            best = found
        if best[0] is None:
            continue
        current = best
        for _ in range(30):
            found = evaluate(mutate(current[1], rng), options, tally)
            climbs += 1
            if found[0] is not None and found[0] <= current[0]:
                current = found
                if better(found):
                    best = found
    return best[0], best[1], restarts, climbs


def search_held(options, seconds, seed, tally):
    # hill climbing on the most keys that one rebuild holds at once
    rng = random.Random(seed)
    deadline = time.monotonic() + seconds
    best = (0, None)

    def held(sequence):
        trial = Tally()
        tree = Side(ASK, **options)
        for opcode, tick in sequence:
            if opcode == ADD:
                tree.add(tick, 1)
            else:
                tree.remove(tick)
            trial.update(slots_held(tree), tree.work)
        tally.merge(trial)
        return trial.held

    while time.monotonic() < deadline:
        current = random_sequence(rng)
        most = held(current)
        for _ in range(20):
            trial = mutate(current, rng)
            found = held(trial)
            if found >= most:
                current, most = trial, found
        if most > best[0]:
            best = (most, current)
    return best


def replay(sequence, side, options):
    tree = TreeBook(**options)
    book = Book()
    live = None
    for tag, (opcode, tick) in enumerate(sequence):
        if side == BID:
            tick = 2 * BASE - tick
        result = lockstep(tree, book, encode(opcode, side, tick, 1, tag=tag & 0xFF))
        tree.check()
        if fields(result)["status"] == FULL:
            live = book.live(side)
    return live


# REPORT

def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows)
              for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))


def show(value):
    return "none" if value is None else value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variants", default=",".join(VARIANTS))
    parser.add_argument("--moves", type=int, default=10000,
                        help="ticks that each drift window moves")
    parser.add_argument("--seeds", type=int, default=25)
    parser.add_argument("--search", type=float, default=60.0,
                        help="seconds of worst-case search for each variant")
    parser.add_argument("--buffer", type=float, default=60.0,
                        help="seconds of search for the most keys that a rebuild holds")
    parser.add_argument("--output", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "build", "model"))
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    variants = arguments.variants.split(",")
    sides = (BID, ASK)
    span = range(BASE, 65536)
    tallies = {name: {} for name in variants}
    failures = []

    rows = []
    for name in variants:
        options = VARIANTS[name]
        row = [name]
        for side in sides:
            ascending = Tally()
            descending = Tally()
            randoms = Tally()
            found = [first_refusal(side, random.Random(seed).sample(span, 4000), options,
                                   randoms if seed == 0 else None)
                     for seed in range(arguments.seeds)]
            row += [
                show(first_refusal(side, span, options, ascending)),
                show(first_refusal(side, reversed(span), options, descending)),
                min(found),
                statistics.median(found),
            ]
            if side == ASK:
                tallies[name].update(ascending=ascending, descending=descending,
                                     random=randoms)
        rows.append(row)
    table("Live levels at the first refusal, from an empty side (random: %d seeds)"
          % arguments.seeds,
          ["variant"] + ["%s %s" % (SIDE_NAMES[side], kind) for side in sides
                         for kind in ("ascending", "descending", "random least",
                                      "random median")],
          rows)

    rows = []
    for name in variants:
        options = VARIANTS[name]
        for window in WINDOWS:
            row = [name, window]
            for side in sides:
                tally = Tally()
                live, move = drift(side, window, arguments.moves, options, tally)
                if live is None:
                    row.append("none")
                elif move < 0:
                    row.append("%d while filling" % live)
                else:
                    row.append("%d at move %d" % (live, move))
                if side == ASK and window in (32, 128):
                    tallies[name]["drift %d" % window] = tally
            rows.append(row)
        rows.append([name, "largest"] + [largest_window(side, arguments.moves, options, low=2)
                                         for side in sides])
    table("Window moving up one tick %d times from empty: live levels at the first "
          "refusal, or none; largest window that moves without one" % arguments.moves,
          ["variant", "window"] + [SIDE_NAMES[side] for side in sides], rows)

    for name in variants:
        options = VARIANTS[name]
        mixed = Tally()
        for seed in range(5):
            workload(ASK, seed, options, mixed)
        tallies[name]["mixed"] = mixed
        failed = Tally()
        failing(ASK, options, failed)
        tallies[name]["all failing"] = failed
        if options.get("rebuild"):
            refused = Tally()
            refused_burst(ASK, options, refused)
            tallies[name]["refused, full side"] = refused
            for stream, sequence in (("both ends", both_ends()), ("random ends", random_ends())):
                tally = Tally()
                run(sequence, options, tally)
                tallies[name][stream] = tally

    rows = []
    for index, name in enumerate(variants):
        options = VARIANTS[name]
        tally = Tally()
        started = time.monotonic()
        live, sequence, restarts, climbs = search(options, arguments.search, index, tally)
        tallies[name]["search"] = tally
        if live is None:
            rows.append([name, "none", "", "", restarts, climbs, ""])
            continue
        sequence = shrink(sequence, live, options, arguments.search / 2)
        shown = [replay(sequence, side, options) for side in sides]
        path = "%s/worst_%s.txt" % (arguments.output, name)
        with open(path, "w") as handle:
            for opcode, tick in sequence:
                handle.write("%s %d\n" % ("add" if opcode == ADD else "remove", tick))
        rows.append([name, live, show(shown[0]), show(shown[1]), restarts, climbs,
                     len(sequence)])
        print("search %s: %.0f s, sequence in %s" % (name, time.monotonic() - started, path))
    table("Worst case found: live levels at a refusal (replayed on both sides), "
          "restarts, hill-climbing trials, operations in the shortest sequence",
          ["variant", "found", "bid", "ask", "restarts", "trials", "operations"], rows)

    for index, name in enumerate(variants):
        options = VARIANTS[name]
        if options.get("rebuild") and arguments.buffer:
            tally = Tally()
            most, sequence = search_held(options, arguments.buffer, index, tally)
            tallies[name]["buffer search"] = tally
            if sequence is not None:
                with open("%s/held_%s.txt" % (arguments.output, name), "w") as handle:
                    for opcode, tick in sequence:
                        handle.write("%s %d\n" % ("add" if opcode == ADD else "remove", tick))
            print("buffer search %s: %d keys held at most, %d updates tried"
                  % (name, most, len(tally.slots)))

    rows = []
    for name in variants:
        if not VARIANTS[name].get("rebuild"):
            continue
        for stream, tally in tallies[name].items():
            if "search" in stream:
                continue
            rows.append([name, stream] + tally.figures())
    table("Issue slots held by each update on the ask side, one offered a cycle: mean, "
          "99th percentile, most, the rate (M/s), engine works started, cancels and "
          "flushes, wrong marks",
          ["variant", "stream", "mean", "p99", "most", "M/s", "works", "cancels", "wrong"],
          rows)

    rows = []
    for name in variants:
        if not VARIANTS[name].get("rebuild"):
            continue
        for stream, tally in tallies[name].items():
            if "search" not in stream:
                rows.append([name, stream] + tally.shares())
    table("Where the slots of an update go, on average: the cancel or flush, the choice "
          "and restore before the engine's first micro-operation, the census, the traversal, "
          "the writes after it, a restore that outlasts the engine, and the update itself "
          "with its rank-0 pass, probes and flushes without engine work",
          ["variant", "stream"] + list(PARTS), rows)

    rows = []
    for name in variants:
        if not VARIANTS[name].get("rebuild"):
            continue
        total = Tally()
        for tally in tallies[name].values():
            total.merge(tally)
        rows.append([name, total.work, total.census, total.rejected, total.held, total.words,
                     total.waits, max(total.slots)])
        if total.held > HELD_BOUND or total.words > WORD_BOUND or total.waits:
            failures.append(name)
    table("Engine work over every run and search above: rebuilds, censuses, triggers "
          "with no rebuild, most keys held at once (bound %d), most new nodes held for "
          "a right child (bound %d), takes that found no free slot, most slots of one "
          "update" % (HELD_BOUND, WORD_BOUND),
          ["variant", "rebuilds", "censuses", "none", "held", "words", "waits",
           "most slots"], rows)

    if failures:
        print("FAIL: a rebuild waited or held more than its bound in %s" % ", ".join(failures))
        return 1
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
