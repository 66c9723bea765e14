import argparse
import os
import random
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model", default=os.path.dirname(os.path.abspath(__file__)),
                    help="folder holding book.py and tree.py")
parser.add_argument("--sequences", type=int, default=12)
parser.add_argument("--length", type=int, default=2000)
arguments = parser.parse_args()
sys.path.insert(0, arguments.model)

from book import (ADD, ASK, BID, Book, CHANGE, DONE, DUPLICATE, EMPTY, FULL,  # noqa: E402
                  LEVEL, MISSING, QUERY, REMOVE, encode, fields)
from tree import (CANCEL_SLOTS, DECIDE, DIRECT_DELAY, EARLY_BEHIND, EARLY_SLOTS,  # noqa: E402
                  FLOP_LEVELS, FLUSH_CANCEL, FLUSH_RESTORE, FLUSH_SLOTS, HELD_BOUND, LEVELS,
                  RESTORE_SLOTS, UNCONTENDED, WORD_BOUND, WRITE_DELAY, Side, Stream, TreeBook,
                  SERIAL_DECIDE, SERIAL_PATH, SERIAL_RESTORE, SERIAL_RESUME,
                  Work, flipped, latency, layout, lockstep, schedule, slots_held, write_cycles)
from occupancy import drifting  # noqa: E402

GUARANTEE = 30                          # live levels a side below which no add is refused
LATENCY_LIMIT = 19

VARIANTS = {
    "frozen": {},
    "rebuild": {"rebuild": True},
}


def random_word(rng, span, tag):
    choice = rng.random()
    side = rng.randrange(2)
    tick = rng.randrange(span)
    if choice < 0.45:
        return encode(ADD, side, tick, rng.randrange(1, 1 << 24), tag=tag)
    if choice < 0.75:
        return encode(REMOVE, side, tick, tag=tag)
    if choice < 0.82:
        return encode(CHANGE, side, tick, rng.randrange(0, 4), tag=tag)
    if choice < 0.97:
        return encode(QUERY, side, rank=rng.randrange(512), tag=tag)
    return encode(rng.choice((0, 5, 6, 7)), side, tick, rng.randrange(2), tag=tag)


def check_side(side):
    for work in side.work:
        assert work.waits == 0, "a rebuild take found no free slot"
        assert work.held <= HELD_BOUND, "a rebuild held %d keys" % work.held
        assert work.words <= WORD_BOUND, "a rebuild held %d words" % work.words


def check_work(tree):
    for side in tree.sides:
        check_side(side)


def run_sequence(seed, options):
    rng = random.Random(seed)
    span = rng.choice((16, 200, 1500, 65536))
    tree = TreeBook(**options)
    book = Book()
    refusals = 0
    for index in range(arguments.length):
        word = random_word(rng, span, index & 0xFF)
        result = lockstep(tree, book, word)
        refusals += fields(result)["status"] == FULL
        live = tree.check()
        check_work(tree)
        for side in (BID, ASK):
            held = tree.sides[side].ticks()
            expected = sorted(book.qty[side].items(), reverse=side == BID)
            assert held == expected, "levels of side %d after word %016x" % (side, word)
            assert live[side] == book.live(side)
    return refusals


def directed():
    book = Book()
    tree = TreeBook()

    # add ask 100 x 5, tag 7, on an empty book
    word = lockstep(tree, book, encode(ADD, ASK, 100, 5, tag=7))
    assert word == 7 | 1 << 11 | 1 << 14 | 1 << 56 | 100 << 64 | 5 << 80, hex(word)

    # add bid 90 x 3, tag 8
    word = lockstep(tree, book, encode(ADD, BID, 90, 3, tag=8))
    assert word == 8 | 1 << 11 | 90 << 16 | 3 << 32 | 100 << 64 | 5 << 80, hex(word)

    # query ask rank 1 is empty, rank 0 is the level
    word = lockstep(tree, book, encode(QUERY, ASK, rank=1, tag=9))
    assert word == 9 | EMPTY << 8 | 4 << 11 | 1 << 14 | 1 << 56 | 1 << 64, hex(word)
    word = lockstep(tree, book, encode(QUERY, ASK, rank=0, tag=10))
    assert word == 10 | LEVEL << 8 | 4 << 11 | 1 << 14 | 100 << 16 | 5 << 32, hex(word)

    # add and remove back to back leave the tick absent
    for opcode in (ADD, REMOVE):
        word = lockstep(tree, book, encode(opcode, ASK, 99, 2))
        assert fields(word)["status"] == DONE
    assert fields(word)["ask"] == (100, 5)

    # better bid becomes the best, then duplicate, missing and bad
    assert fields(lockstep(tree, book, encode(ADD, BID, 95, 1)))["bid"] == (95, 1)
    assert fields(lockstep(tree, book, encode(ADD, BID, 95, 4)))["status"] == DUPLICATE
    assert fields(lockstep(tree, book, encode(REMOVE, BID, 94)))["status"] == MISSING
    assert fields(lockstep(tree, book, encode(CHANGE, BID, 95, 0)))["status"] == 4
    word = lockstep(tree, book, encode(6, ASK, 100, 1, tag=3))
    assert word == 3 | 4 << 8 | 6 << 11 | 1 << 14 | 95 << 16 | 1 << 32 | 100 << 64 | 5 << 80


# REBUILD

def shape_of(side, level, slot):
    # (key index, depth) of every node below a slot, in key order
    out = []

    def walk(depth, index):
        node = side.slots[depth][index]
        if node.left is not None:
            walk(depth + 1, node.left)
        out.append(depth)
        if node.right is not None:
            walk(depth + 1, node.right)

    walk(level, slot)
    return out


def layouts():
    # Every balanced layout keeps key order, counts its left parts and needs no
    # level 8. An unpacked range splits within one key. A packed end leaves the
    # far part at most one level lower's room and keeps the rest.
    for level in range(LEVELS - 1):
        for size in range(1, (1 << (LEVELS - 1 - level))):
            for packed in (None, "left", "right"):
                shape, top = layout(level, size, packed)
                assert shape[top][0] == level

                def walk(index, low, high, depth):
                    node = shape[index]
                    assert node[0] == depth and low <= index < high
                    assert depth < LEVELS - 1, "layout reaches level 8"
                    assert node[3] == index - low, "left count of a layout node"
                    left = walk(node[1], low, index, depth + 1) if node[1] is not None else 0
                    right = walk(node[2], index + 1, high, depth + 1) if node[2] is not None else 0
                    assert left == index - low and right == high - index - 1
                    if packed is None:
                        assert 0 <= left - right <= 1, "unbalanced split"
                    return left + right + 1

                assert walk(top, 0, size, level) == size


def ascending_rebuild():
    # Nine ascending adds make a chain of single right children down to level 8.
    # The whole side has the most spare levels, and the path runs right only,
    # so the nine keys are packed to the left: the last key tops the side and
    # the other eight form a balanced left subtree at levels 1 to 4.
    side = Side(ASK, rebuild=True)
    for tick in range(100, 108):
        assert side.add(tick, 1) == DONE
        assert not side.work
    assert side.depth() == 7
    assert side.add(108, 1) == DONE
    assert len(side.work) == 1
    work = side.work[0]
    assert (work.cause, work.level, work.size, work.nodes) == ("attach", 0, 9, 9)
    assert work.packed == "left" and work.descending
    assert side.root().tick == 108
    assert shape_of(side, 0, 0) == [4, 3, 2, 3, 1, 3, 2, 3, 0]
    side.check()
    assert side.ticks() == [(tick, 1) for tick in range(100, 109)]

    # Nine traversal micro-operations, descending from the packed end. Free
    # slots cover every new node, so no census is run and each key takes its
    # slot in the cycle after level 8. The last take, of 100 at level 4, is
    # in cycle 8 + 11, and the left spine above it is written then too.
    assert work.waits == 0 and work.census == 0 and work.delay == DIRECT_DELAY
    assert work.micro_ops == 9
    assert work.resume == 8 + DIRECT_DELAY - 4
    assert work.slots() == EARLY_SLOTS + max(work.floor, work.start + work.resume)
    assert work.held <= HELD_BOUND and work.words <= WORD_BOUND


def trigger_kept():
    # The restore after the cancel stops above the trigger's own log entry.
    # A restore that also undid the trigger's attach would leave the
    # traversal one key short of the size taken from the trigger's path.
    def ninth(undo_own):
        side = Side(ASK, rebuild=True)
        for tick in range(100, 108):
            side.add(tick, 1)
        side.rebuild_path = lambda *arguments: False
        status, path = side.insert(108, 1)
        assert status == DONE and path[-1][0] == LEVELS - 1
        level, slot, size, packed = side.choose(path)[0]
        if undo_own:
            parent = path[-2][2]
            parent.right = None
            side.release(path[-1][0], path[-1][1])
            side.count_path(path[:-1], -1)
            side.count -= 1
        descending, census = side.decide(level, slot, size, packed)
        Side.rebuild_subtree(side, level, slot, size, "attach", packed, descending, census)
        return side

    side = ninth(False)
    side.check()
    assert (108, 1) in side.ticks() and side.work[0].size == 9
    try:
        ninth(True)
    except AssertionError as error:
        assert "subtree size" in str(error)
    else:
        raise AssertionError("a restore of the trigger's own entry went unseen")


def flags_cleared():
    # A core reset in mid-rebuild leaves the held-word flags as they were.
    # The next rebuild starts by clearing them, and without that it finds a
    # stale word at the top's own level.
    for clear in (True, False):
        side = Side(ASK, rebuild=True)
        side.engine.open = [True] * LEVELS
        side.clear_flags = clear
        try:
            for tick in range(100, 109):
                side.add(tick, 1)
        except AssertionError as error:
            assert not clear and "stale word" in str(error), error
            continue
        assert clear, "stale held words went unseen"
        side.check()


def perfect_less_one():
    # 255 levels loaded median first, one level-7 leaf removed, then an add
    # that attaches at level 8 elsewhere: the whole side is laid out again.
    side = Side(ASK, rebuild=True)
    spans = [(0, 254)]
    while spans:
        wider = []
        for first, last in spans:
            if first <= last:
                middle = (first + last) // 2
                side.add(1000 + 2 * middle, 1)
                wider += [(first, middle - 1), (middle + 1, last)]
        spans = wider
    assert side.remove(1004) == DONE
    return side


def writes_never_wait():
    # Free slots alone cannot hold the new levels here, so a census decides
    # the direction. With a write delay two cycles shorter a layout of the
    # whole side has a take that finds no free slot in both directions, and
    # the check reports it.
    side = perfect_less_one()
    assert side.add(1201, 1) == DONE
    work = side.work[0]
    assert (work.cause, work.level, work.size) == ("attach", 1, 127)
    assert work.census > 0 and work.waits == 0
    assert work.held <= HELD_BOUND and work.words <= WORD_BOUND
    side.check()

    side = perfect_less_one()
    side.rebuild_path = lambda *arguments: False
    assert side.add(1201, 1) == DONE and side.depth() == LEVELS - 1
    entries, top = side.subtree(0, 0)
    shape, new_top = layout(0, 255)
    for descending in (False, True):
        waits = schedule(side, 0, entries, top, shape, new_top, descending, WRITE_DELAY - 2)[4]
        assert waits > 0, "a wait at the short delay went unseen"
        assert schedule(side, 0, entries, top, shape, new_top, descending)[4] == 0

    side = perfect_less_one()
    side.policy = "unguarded"
    side.delay = WRITE_DELAY - 2
    assert side.add(1201, 1) == DONE
    try:
        check_side(side)
    except AssertionError as error:
        assert "no free slot" in str(error)
    else:
        raise AssertionError("the no-wait check passed a rebuild that waited")


def held_bounds():
    # The two sequences of review row C1 hold at most the bound, and no take
    # ever finds no free slot.
    ask = [(ADD, tick) for tick in range(1, 257)]
    for low in range(1, 65):
        ask += [(REMOVE, low), (REMOVE, 257 - low)]
    ask.append((REMOVE, 65))

    rng = random.Random(0)
    ticks = rng.sample(range(20000, 24096), 1500)
    ends = [(ADD, tick) for tick in ticks]
    held = sorted(ticks)
    while held:
        ends.append((REMOVE, held.pop(0 if len(held) % 2 else -1)))

    for name, sequence in (("both ends", ask), ("random ends", ends)):
        side = Side(ASK, rebuild=True)
        book = {}
        most = [0, 0, 0]
        for opcode, tick in sequence:
            if opcode == ADD:
                if side.add(tick, 1) == DONE:
                    book[tick] = 1
            elif tick in book:
                assert side.remove(tick) == DONE
                del book[tick]
            check_side(side)
            for work in side.work:
                most = [max(most[0], work.held), max(most[1], work.words),
                        max(most[2], work.slots())]
            assert side.check() == len(book)
        assert side.ticks() == sorted(book.items())
        assert most[0] <= HELD_BOUND and most[1] <= WORD_BOUND, (name, most)
        assert side.steps["rebuild"] > 0
        print("%s: %d rebuilds, %d keys and %d words held at most, %d slots at most"
              % (name, side.steps["rebuild"], most[0], most[1], most[2]))


def keys_kept():
    # A rebuild keeps every key and quantity, purges dead nodes, and leaves no
    # node at level 8 while the side holds at most 255 levels.
    rng = random.Random(7)
    side = Side(BID, rebuild=True)
    held = {}
    rebuilds = 0
    shrinks = 0
    for index in range(6000):
        # grows past 256 levels and shrinks again, twice
        share = 0.25 if index % 3000 < 1500 else 0.75
        if held and rng.random() < share:
            tick = rng.choice(sorted(held))
            del held[tick]
            assert side.remove(tick) == DONE
        else:
            tick = rng.randrange(3000)
            qty = rng.randrange(1, 1 << 24)
            status = side.add(tick, qty)
            if status == DONE:
                held[tick] = qty
            else:
                assert status in (DUPLICATE, FULL)
                assert status != FULL or side.live() >= 128
        check_side(side)
        rebuilds += sum(1 for work in side.work if work.cause != "none")
        shrinks += sum(1 for work in side.work if work.cause == "shrink")
        assert side.check() == len(held)
        assert side.ticks() == sorted(held.items(), reverse=True)
        assert side.peak < 256 or 2 * side.live() >= side.peak
        if side.peak <= 255:
            assert side.depth() <= LEVELS - 2, "level-8 node while the side never held 256"
    assert rebuilds > 50 and shrinks > 0, "too few rebuilds to test"


def shrink():
    # A full side loses its 256 level-8 leaves, each unlinked by its own
    # remove. The remove that leaves fewer than half the peak rebuilds the
    # whole side, which free slots alone cannot hold, so a census runs first.
    side = Side(ASK, rebuild=True)
    ticks = list(range(1000, 1511))
    order = []
    spans = [(0, 510)]
    while spans:
        wider = []
        for first, last in spans:
            if first <= last:
                middle = (first + last) // 2
                order.append(ticks[middle])
                wider += [(first, middle - 1), (middle + 1, last)]
        spans = wider
    for tick in order:
        assert side.add(tick, 1) == DONE
    assert side.live() == 511 and side.peak == 511
    assert side.add(2000, 1) == FULL
    for count, tick in enumerate(ticks[::2], 1):
        assert side.remove(tick) == DONE
        if count < 256:
            assert not side.work
    work = side.work[0]
    assert (work.cause, work.level, work.size, work.nodes) == ("shrink", 0, 255, 255)
    assert work.census > 0 and work.micro_ops == 255
    check_side(side)
    assert side.peak == 255 and side.depth() == 7
    side.check()
    print("shrink: %d micro-operations, %d slots, %d keys and %d words held"
          % (work.micro_ops, work.slots(), work.held, work.words))


def refusal_bound():
    # Refusals from empty come at 256 levels or more for adds alone.
    for ticks in (range(5000, 6000), range(6000, 5000, -1),
                  random.Random(3).sample(range(60000), 1000)):
        tree = TreeBook(rebuild=True)
        book = Book()
        for tag, tick in enumerate(ticks):
            result = lockstep(tree, book, encode(ADD, ASK, tick, 1, tag=tag & 0xFF))
            check_work(tree)
            if fields(result)["status"] == FULL:
                assert book.live(ASK) >= 256, "refused at %d levels" % book.live(ASK)
                break
        else:
            raise AssertionError("no refusal in %d adds" % len(ticks))
        tree.check()


# REVIEW CASES

def balanced(low, high):
    order, spans = [], [(low, high)]
    while spans:
        wider = []
        for first, last in spans:
            if first <= last:
                middle = (first + last) // 2
                order.append(middle)
                wider += [(first, middle - 1), (middle + 1, last)]
        spans = wider
    return order


def two_regions(**options):
    # 511 ask levels 1000 + 4i loaded as medians of halves. In two far
    # regions a level-7 node and its left level-8 leaf are removed, which
    # leaves 507 levels and the right leaf (1056 and 2608) under a dead node.
    side = Side(ASK, rebuild=True, **options)
    for index in balanced(0, 510):
        assert side.add(1000 + 4 * index, 1) == DONE
    targets = []
    for slot in (3, 100):
        node = side.slots[7][slot]
        left, right = side.slots[8][node.left], side.slots[8][node.right]
        assert side.remove(node.tick) == DONE and side.remove(left.tick) == DONE
        targets.append(right.tick + 1)
    assert side.live() == 507 and targets == [1057, 2609]
    return side, targets


def heavy_units(heavy):
    # 255 levels loaded level by level, four level-8 leaves under each heavy
    # level-6 unit, then the level-7 leaves of the other units and every
    # level of levels 0 to 5 removed
    def key(level, position):
        return 20000 + ((2 * position + 1) << (8 - level)) * 4

    sequence = [(ADD, key(level, position)) for level in range(8) for position in range(1 << level)]
    for unit in heavy:
        for seven in (2 * unit, 2 * unit + 1):
            sequence += [(ADD, key(8, 2 * seven)), (ADD, key(8, 2 * seven + 1))]
    for unit in range(64):
        if unit not in heavy:
            sequence += [(REMOVE, key(7, 2 * unit)), (REMOVE, key(7, 2 * unit + 1))]
    for level in range(6):
        sequence += [(REMOVE, key(level, position)) for position in range(1 << level)]
    return sequence


def given_up(**options):
    # The side of the lowest refusal found: 94 live levels, 20 of them at
    # level 8, where every subtree of a refused path that fits waits in both
    # directions of the census.
    side = Side(ASK, rebuild=True, **options)
    attempts = 0
    for opcode, tick in heavy_units((2, 3, 15, 30, 62)):
        status = side.add(tick, 1) if opcode == ADD else side.remove(tick)
        assert status == DONE
        attempts += sum(1 for work in side.work if work.cause in ("shrink", "none")
                        and opcode == REMOVE)
    return side, attempts


def unlink_at_parent():
    # Root 100 with 50 and 150 below, remove 150, then add 200 in the next
    # slot. Released at the chain top's own stage, slot 1 of level 1 is still
    # held when the root's write has cleared the pointer to it.
    for at_parent in (True, False):
        side = Side(ASK, rebuild=True, unlink_at_parent=at_parent)
        try:
            for tick in (100, 50, 150):
                side.add(tick, 1)
            assert side.remove(150) == DONE and side.add(200, 1) == DONE
        except AssertionError as error:
            assert not at_parent and "no free slot below" in str(error), error
            continue
        assert at_parent, "a pointer cleared before its slot was released went unseen"
        side.check()

    # A full tree down to each level loses one leaf of that level, and an add
    # takes the place below the leaf's parent.
    for level in range(1, LEVELS):
        for at_parent in (True, False):
            side = Side(ASK, rebuild=True, unlink_at_parent=at_parent)
            for index in balanced(0, (2 << level) - 2):
                assert side.add(1000 + 4 * index, 1) == DONE
            assert side.free(level) == 0
            leaf = side.slots[level][0].tick
            try:
                assert side.remove(leaf) == DONE
                assert side.add(leaf + 1, 1) == DONE
            except AssertionError as error:
                assert not at_parent and "no free slot below" in str(error), error
                continue
            assert at_parent, "level %d: a late release went unseen" % level
            side.check()


def shrink_best():
    # Ask ticks 1 to 256, then removes of the best from 1 to 129. The remove
    # of 129 leaves 127 of a peak of 256 and starts a shrink. Its own rank-0
    # pass resolves before the cancel, so its beat shows 130.
    for spared in (True, False):
        side = Side(ASK, rebuild=True, pass_spared=spared)
        for tick in range(1, 257):
            side.add(tick, 1)
        try:
            for tick in range(1, 130):
                assert side.at_rank(0)[0] == tick
                assert side.remove(tick) == DONE and side.rank_pass
                assert side.answer == side.at_rank(0), "remove of the best without its pass"
            assert [work.cause for work in side.work] == ["shrink"]
        except AssertionError as error:
            assert not spared and "without its pass" in str(error), error
            continue
        assert spared, "a cancelled rank-0 pass went unseen"
        work = side.work[0]
        assert side.answer == (130, 1) and side.peak == 127
        assert work.cancel == CANCEL_SLOTS and work.start == RESTORE_SLOTS - 2
        assert slots_held(side) == 2 + work.slots()
        assert work.slots() == CANCEL_SLOTS + work.start + work.census + work.resume
        side.check()


def probe_full():
    # Adds of 1057 and 2609 back to back. 1057 is refused, its level-7
    # subtree passes from the free counts and the add is done. 2609 is
    # cancelled behind it and ends at the live node 2608, whose level-7
    # subtree fits, so it sets no mark and is replayed as an add. A mark for
    # any add ending at a live level-8 node would give full where the
    # sequence gives done.
    for strict in (True, False):
        side, targets = two_regions()
        alone = side.clone()
        expected = [alone.add(tick, 1) for tick in targets]
        assert expected == [DONE, DONE]
        stream = Stream(side, strict)
        found = stream.run([(ADD, tick) for tick in targets])
        if strict:
            assert found == expected and stream.probes == 0
            side.check()
        else:
            assert found == [DONE, FULL], "a full mark taken before a rebuild went unseen"


def ascending_marks():
    # Adds behind an attach see its new level-8 node but no mark is set,
    # because the side's subtree fits. Slots count every flush and cancel.
    figures = {}
    for strict in (True, False):
        stream = Stream(Side(ASK, rebuild=True), strict)
        operations = [(ADD, tick) for tick in range(20000, 20400)]
        for index in range(len(operations)):
            if stream.issue(operations, index) == FULL:
                break
        figures[strict] = (stream.wrong, sum(stream.slots) / len(stream.slots))
    assert figures[True][0] == 0 and figures[False][0] > 0, figures
    print("ascending: %.2f slots an update, %d wrong marks with any full mark, %.2f slots"
          % (figures[True][1], figures[False][0], figures[False][1]))

    # A stream of removes of absent ticks: eleven results a flush.
    side = Side(ASK, rebuild=True)
    for tick in range(100, 300, 2):
        side.add(tick, 1)
    stream = Stream(side)
    assert set(stream.run([(REMOVE, 101 + 2 * (index % 90)) for index in range(1100)])) == {MISSING}
    assert sum(stream.slots) == 100 * (11 + FLUSH_SLOTS), sum(stream.slots)
    assert stream.wrong == 0 and stream.cancels == 100

    # A failing update alone holds its flush.
    side.begin()
    assert side.remove(101) == MISSING and slots_held(side) == 1 + FLUSH_SLOTS


def refusal_94():
    # One shrink is tried per peak, and the add refused at 94 live levels
    # stays at or above the stated guarantee.
    for once in (True, False):
        side, attempts = given_up(shrink_once=once)
        if not once:
            assert attempts > 1, "shrinks tried again at every remove went unseen"
            continue
        assert attempts == 1 and side.peak == 137, (attempts, side.peak)
        assert side.live() == 94 and sum(1 for node in side.slots[8] if node) == 20
        assert side.add(20067, 1) == FULL and side.live() >= GUARANTEE
        assert side.gave_up and sum(work.census for work in side.work) == 156
        side.check()
    guarantee_is_checked()


def guarantee_is_checked():
    # the frozen steps refuse far below the guarantee, and the check says so
    side = Side(ASK)
    for tick in range(1000, 1100):
        live = side.live()
        if side.add(tick, 1) == FULL:
            break
    assert live < GUARANTEE


def refused_latency():
    # A refused add offered alone gives its beat two cycles after an
    # ordinary one, whether it is then done or full.
    side, targets = two_regions()
    assert side.add(targets[0], 1) == DONE and side.refused
    assert [work.cause for work in side.work][0] == "retry"
    assert latency(side) == UNCONTENDED + 2 <= LATENCY_LIMIT
    side, _ = given_up()
    assert side.add(20067, 1) == FULL and latency(side) == UNCONTENDED + 2
    side.work.append(Work("retry", census=10))
    assert latency(side) > LATENCY_LIMIT, "a status that waits for a census went unseen"


def refusal_counts():
    # The refusal restores its own count changes, so after the retry the
    # root 2020 keeps a left count of 254 and rank 254 is the root.
    for own in (True, False):
        side, targets = two_regions(refusal_restores_own=own)
        try:
            assert side.add(targets[0], 1) == DONE
            assert side.at_rank(254) == (2020, 1), "rank 254 is %s" % (side.at_rank(254),)
            side.check()
        except AssertionError as error:
            assert not own, error
            continue
        assert own, "counts kept from the refused pass went unseen"
        work = side.work[0]
        assert work.cause == "retry" and work.cancel == FLUSH_CANCEL
        assert work.slots() == FLUSH_CANCEL + max(FLUSH_RESTORE, work.start + work.resume) + 1
        assert slots_held(side) == 1 + sum(work.slots() for work in side.work)


def refused_burst():
    # Adds below the live level-8 nodes of the side of the lowest refusal.
    # The first pays its flush and a census of every subtree that fits, the
    # others only their flush until the side changes.
    for remember in (True, False):
        side, _ = given_up(remember_give_up=remember)
        ticks = []
        for node in side.slots[8]:
            if node is not None and node.qty and side.clone().add(node.tick + 1, 1) == FULL:
                ticks.append(node.tick + 1)
        assert len(ticks) >= 10
        stream = Stream(side)
        found = stream.run([(ADD, tick) for tick in ticks])
        first = stream.works[0][0]
        assert first.census == 156 and first.cancel == FLUSH_CANCEL
        assert found[0] == FULL and stream.slots[0] == 1 + FLUSH_CANCEL + first.start + 156
        if remember:
            assert set(found) == {FULL}
            assert stream.slots[1:] == [1 + FLUSH_SLOTS] * (len(ticks) - 1), stream.slots
            print("refused burst: %d slots, then %d each" % (stream.slots[0], stream.slots[1]))
        else:
            assert max(stream.slots[1:]) > 1 + FLUSH_SLOTS


def streams_exact():
    # Marks and probes change no result: a stream gives what the side gives
    # one operation at a time.
    for seed in range(4):
        rng = random.Random(seed)
        span = (300, 600, 2000, 65536)[seed]
        operations = []
        for _ in range(3000):
            tick = rng.randrange(span)
            if rng.random() < (0.35 if seed % 2 else 0.2):
                operations.append((REMOVE, tick))
            else:
                operations.append((ADD, tick))
        alone = Side(ASK, rebuild=True)
        expected = [alone.add(tick, 1) if opcode == ADD else alone.remove(tick)
                    for opcode, tick in operations]
        side = Side(ASK, rebuild=True)
        stream = Stream(side)
        assert stream.run(operations) == expected, "seed %d" % seed
        assert side.ticks() == alone.ticks()
        side.check()


# REBUILD TIMING

def stream_works(operations, **options):
    # engine work of every update of a stream offered one a cycle
    side = Side(ASK, rebuild=True, **options)
    stream = Stream(side)
    for index in range(len(operations)):
        if stream.issue(operations, index) == FULL and operations[index][0] == ADD:
            break
    return stream, [(index, work) for index, works in enumerate(stream.works)
                    for work in works if work.micro_ops]


def ascending(count=300):
    return [(ADD, 20000 + index) for index in range(count)]


def reads_after(level, slot, cycle):
    # A micro-operation issued in this slot reads level d in cycle slot + 2 + d.
    # A flop level is read in that cycle, a macro level is addressed at the
    # edge before it, and a read and a write at one edge give the old word.
    edge = slot + 1 + level
    return edge >= cycle if level < FLOP_LEVELS else edge > cycle


def resume_after_writes():
    # Ingress resumes in the first slot whose micro-operation reads every
    # level after its last rebuild write, and no earlier. Counted with the
    # flop rule at every level, a rebuild topped at a macro level resumes one
    # slot early (review row D14).
    for rule in ("macro", "flop"):
        early = 0
        for operations in (ascending(), drifting(128, 600)):
            _, works = stream_works(operations, resume_rule=rule)
            for _, work in works:
                shape, top = layout(work.level, work.size, work.packed)
                if work.descending:
                    shape, top = flipped(shape, top)
                writes = write_cycles(shape, work.delay)
                if not all(reads_after(level, work.resume, cycle) for level, cycle in writes):
                    early += 1
                elif work.resume > work.size:
                    assert not all(reads_after(level, work.resume - 1, cycle)
                                   for level, cycle in writes), "resume later than it needs"
        if rule == "macro":
            assert early == 0, "%d rebuilds resume before their last write" % early
        else:
            assert early > 0, "a read of a macro level before its write went unseen"


def restore_before_reads():
    # A cancel's restore runs one entry a cycle at each level, and the first
    # census or traversal micro-operation reads each level of its subtree
    # after that level's last restore write. Ingress waits for every level.
    # Started at the choice alone, the engine would read restored levels early.
    for rule in ("restored", "decided"):
        early = 0
        _, works = stream_works(drifting(128, 600), start_rule=rule)
        side = Side(ASK, rebuild=True, start_rule=rule)
        for kind in ("cancel", "early", "flush"):
            side.begin()
            side.begin_cancel(kind)
            for level in range(LEVELS):
                cancel, start, floor = side.timing(level)
                works.append((None, Work("attach", level, cancel=cancel, start=start,
                                         floor=floor, resume=1, entries=side.entries())))
        for _, work in works:
            assert work.engine() >= max(work.entries), "ingress before the restore ends"
            for level in range(work.level, LEVELS):
                if work.entries[level] and not reads_after(level, work.start,
                                                           work.entries[level] - 1):
                    early += 1
        if rule == "restored":
            assert early == 0, early
        else:
            assert early > 0, "an engine read before its level's restore went unseen"


def unwritten_entries():
    # The adds behind an ascending attach turn right at every node and end at
    # the new level-8 node, so they write nothing and the cancel restores
    # nothing. The removes behind a drifting attach write their counts.
    _, works = stream_works(ascending())
    assert works and all(not any(work.entries) for _, work in works if work.cause == "attach")
    _, works = stream_works(drifting(128, 300))
    assert any(any(work.entries) for _, work in works)
    _, works = stream_works(ascending(), skip_unwritten=False)
    assert all(any(work.entries) for _, work in works if work.cause == "attach"), \
        "a restore of entries without a write went unseen"


def early_cancel():
    # An attach cancels from its level-7 stage, nine slots behind it, and the
    # eight updates in the tree or the issue stages then are marked.
    for early in (True, False):
        stream, works = stream_works(ascending(9), early_cancel=early)
        index, work = works[0]
        assert index == 8 and work.cause == "attach"
        cancel = EARLY_SLOTS if early else CANCEL_SLOTS
        assert work.cancel == cancel and stream.slots[8] == 1 + cancel + DECIDE + work.resume
    side = Side(ASK, rebuild=True)
    for tick in range(20000, 20008):
        side.add(tick, 1)
    side.add(20008, 1)
    assert side.behind == EARLY_BEHIND


def direct_takes():
    # Where the free counts cover every take, a key takes its slot in the
    # cycle after level 8. A rebuild decided by a census keeps the delay
    # line, and taking its keys early makes it wait (the side of the test
    # writes never wait).
    _, works = stream_works(ascending())
    assert all(work.delay == (DIRECT_DELAY if not work.census else WRITE_DELAY)
               for _, work in works)
    assert any(work.delay == DIRECT_DELAY for _, work in works)
    for direct in ("registers", "always"):
        side = perfect_less_one()
        side.direct = direct
        try:
            assert side.add(1201, 1) == DONE
            check_side(side)
        except AssertionError as error:
            assert direct == "always" and "waited" in str(error), error
            continue
        assert direct == "registers", "an early take that waits went unseen"
        assert side.work[0].census and side.work[0].delay == WRITE_DELAY


def choice_by_reach():
    # On a window of 128 that drifts, the spare rule rebuilds full subtrees
    # at the packed end, each of which takes one more add, back to back. The
    # reach rule puts them after subtrees that leave room at that end.
    rates = {}
    for choice in ("reach", "spare"):
        stream, works = stream_works(drifting(128, 600), choice=choice)
        indices = [index for index, _ in works]
        single = sum(1 for before, after in zip(indices, indices[1:]) if after - before <= 2)
        rates[choice] = sum(stream.slots) / len(stream.slots)
        if choice == "reach":
            assert single < 0.2 * len(indices), single
        else:
            assert single > 0.25 * len(indices), "rebuilds that take one add went unseen"
    assert rates["reach"] < rates["spare"], rates


def direction_packed():
    # A layout packed to the left is traversed descending, so its top is
    # written early and the left spine last. Ascending, the top waits for
    # the last take and ingress resumes later.
    resumes = {}
    for direction in ("packed", "rule"):
        side = Side(ASK, rebuild=True, direction=direction)
        for tick in range(100, 109):
            side.add(tick, 1)
        resumes[direction] = side.work[0].resume
    assert resumes["packed"] == 8 + DIRECT_DELAY - 4 < resumes["rule"], resumes


def path_releases():
    # A layout packed away from the trigger is traversed from the trigger's
    # end, so its first micro-operation reads the trigger's path down to
    # level 8 and releases an old node at every level below the top before
    # the first take. The check from registers counts that release, and
    # fewer rebuilds need a census. Counted for every layout, some rebuild's
    # first micro-operation stops above level 7, where a take could then
    # find no slot.
    adds = [(ADD, tick) for tick in random.Random(0).sample(range(20000, 24000), 300)]
    census = {}
    for credit in ("packed", "always", "never"):
        credited = short = 0
        census[credit] = 0
        for operations in (ascending(), drifting(128, 600), adds):
            _, works = stream_works(operations, path_credit=credit)
            for _, work in works:
                credited += work.credit > 0
                short += work.credit > 0 and work.first < LEVELS - 2
                census[credit] += work.census
        if credit == "packed":
            assert credited and not short, (credited, short)
        elif credit == "always":
            assert short, "a release counted where the first micro-operation does not reach went unseen"
    assert census["packed"] < census["never"], census


def choice_by_fill():
    # On the side's edge path, ascending ticks and a drifting window, the
    # subtree with the smallest size scaled to its level goes first. Ordered
    # by spare levels, which round that figure to a power of two, both hold
    # more slots an update. Paths off the edge keep the order by reach.
    adds = [(ADD, tick) for tick in random.Random(0).sample(range(20000, 24000), 300)]
    for operations in (ascending(), drifting(128, 600), adds):
        rates = {}
        for choice in ("fill", "reach"):
            stream, _ = stream_works(operations, choice=choice)
            rates[choice] = sum(stream.slots) / len(stream.slots)
        if operations is adds:
            assert rates["fill"] == rates["reach"], rates
        else:
            assert rates["fill"] < rates["reach"], "the order by spare levels went unseen"


def serial_engine():
    # The serial engine's timing changes slot counts only: the same statuses and the same
    # tree as the specified timing, and a rebuild without a census holds the restore, the path
    # search, one demand count for each level of each candidate's packed end, the decision, a
    # slot a key and the drain.
    rng = random.Random(5)
    ticks = rng.sample(range(20000, 24000), 600)
    operations = [(ADD, tick) for tick in ticks[:400]]
    operations += [(REMOVE, tick) for tick in ticks[:300]] + [(ADD, tick) for tick in ticks[400:]]
    sides = [Side(ASK, rebuild=True), Side(ASK, rebuild=True, early_cancel=False, skip_unwritten=False,
                                             direct="never", engine="serial")]
    for opcode, tick in operations:
        statuses = [side.add(tick, 1) if opcode == ADD else side.remove(tick) for side in sides]
        assert statuses[0] == statuses[1], "serial timing changed a status"
    assert sides[0].ticks() == sides[1].ticks() and sides[0].used == sides[1].used
    _, works = stream_works(ascending(), early_cancel=False, skip_unwritten=False, direct="never",
                            engine="serial")
    plain = [work for _, work in works if work.cause == "attach" and not work.census]
    assert plain
    for work in plain:
        steps = work.start - SERIAL_RESTORE["cancel"] - SERIAL_PATH - SERIAL_DECIDE
        assert steps >= 1 and work.engine() == work.start + work.size + SERIAL_RESUME
    # the first rebuild of ascending ticks held 50 cycles from the cancel in the RTL
    assert works[0][1].engine() == 50, works[0][1].engine()


def rebalances():
    # REBALANCES counts every remove that unlinks a subtree and every rebuild
    # written. The testbench's shapes below perfect trees expect these counts
    # for each update: a remove unlinks only a node with no live level below
    # it, and only an add that attaches at level 8 with a subtree that fits
    # rebuilds, at depths 6 and 7.
    base, spacing = 1000, 64
    for side_code in (ASK, BID):
        for depth in range(1, LEVELS):
            for shape in range(8):
                side = Side(side_code, rebuild=True)

                def tick(key):
                    return key if side_code == ASK else 0xFFFF ^ key

                def step(opcode, key, expected):
                    before = side.steps["detach"] + side.steps["rebuild"]
                    unlinked = side.steps["detach"]
                    status = side.add(tick(key), 1) if opcode == ADD else side.remove(tick(key))
                    counted = side.steps["detach"] + side.steps["rebuild"] - before
                    assert counted == expected, "depth %d shape %d: %d counted for %s of %d, %d expected" % (
                        depth, shape, counted, "add" if opcode == ADD else "remove", key, expected)
                    assert side.steps["detach"] - unlinked == (opcode == REMOVE and expected), "unlink"
                    side.check()
                    return status

                for level in range(depth):
                    for position in range(1 << level):
                        assert step(ADD, base + (2 * position + 1) * (1 << (depth - 1 - level)) * spacing, 0) == DONE
                leaf = (shape * 5 + 3 * depth) % (1 << (depth - 1))
                key = base + (2 * leaf + 1) * spacing
                half, quarter = spacing // 2, spacing // 4
                if shape == 0:
                    step(REMOVE, key, 1)
                elif shape in (1, 2):
                    step(ADD, key - half if shape == 1 else key + half, 0)
                    step(REMOVE, key, 0)
                elif shape == 3:
                    step(ADD, key + half, 0)
                    step(REMOVE, key + half, 1)
                    step(ADD, key + quarter, 0)
                else:
                    child = key - half if shape & 1 else key + half
                    grandchild = child - quarter if shape & 2 else child + quarter
                    step(ADD, child, 0)
                    if depth == LEVELS - 1:
                        assert step(ADD, grandchild, 0) == FULL
                    else:
                        step(ADD, grandchild, 1 if depth == 7 else 0)
                        step(ADD, child - quarter - 4 if shape & 2 else child + quarter + 4, 1 if depth >= 6 else 0)
                if depth >= 3:
                    step(REMOVE, base + (1 << (depth - 1)) * spacing, 0)


def main():
    failures = 0
    checks = [("directed", directed), ("layouts", layouts),
              ("ascending rebuild", ascending_rebuild), ("trigger kept", trigger_kept),
              ("flags cleared", flags_cleared), ("writes never wait", writes_never_wait),
              ("held bounds", held_bounds), ("keys kept", keys_kept),
              ("shrink", shrink), ("refusal bound", refusal_bound),
              ("unlink at parent", unlink_at_parent), ("shrink of the best", shrink_best),
              ("probe of a full mark", probe_full), ("ascending marks", ascending_marks),
              ("refusal at 94", refusal_94), ("refused latency", refused_latency),
              ("refusal counts", refusal_counts), ("refused burst", refused_burst),
              ("streams exact", streams_exact), ("resume after writes", resume_after_writes),
              ("restore before reads", restore_before_reads),
              ("unwritten entries", unwritten_entries), ("early cancel", early_cancel),
              ("direct takes", direct_takes), ("choice by reach", choice_by_reach),
              ("direction packed", direction_packed), ("path releases", path_releases),
              ("choice by fill", choice_by_fill), ("serial engine", serial_engine),
              ("rebalances", rebalances)]
    for name, check in checks:
        try:
            check()
            print("%s: pass" % name)
        except Exception as error:
            failures += 1
            print("%s: FAIL %s: %s" % (name, type(error).__name__, error))

    for name, options in VARIANTS.items():
        refusals = 0
        try:
            for seed in range(arguments.sequences):
                refusals += run_sequence(seed, options)
            assert name == "rebuild" or refusals > 0, "no add was refused, so refusals went untested"
            print("%s: pass, %d sequences of %d words, %d refusals"
                  % (name, arguments.sequences, arguments.length, refusals))
        except Exception as error:
            failures += 1
            print("%s: FAIL at seed %d: %s: %s" % (name, seed, type(error).__name__, error))

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
