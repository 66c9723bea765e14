from book import (ADD, BAD, BID, ASK, CHANGE, DONE, DUPLICATE, FULL, MISSING,
                  QUERY, REMOVE, decode, fields, query_word, side_key,
                  update_word)

LEVELS = 9

# REBUILD ENGINE TIMING
CANCEL_SLOTS = 11                       # trigger issue to resolve, younger micro-operations replayed
RESTORE_SLOTS = 9                       # younger log entries of level 0 at a cancel
EARLY_SLOTS = 9                         # trigger issue to its level-7 stage's registered cancel
EARLY_RESTORE = 7
FLUSH_CANCEL = 12                       # a flush starts in the cycle after resolve
FLUSH_RESTORE = 10                      # and restores the update's own entry too
FLUSH_SLOTS = FLUSH_CANCEL + FLUSH_RESTORE
FLOP_LEVELS = 4                         # levels read through a multiplexer in their own cycle
DECIDE = 2                              # cycles after a cancel that choose the subtree from registers
BEHIND = 10                             # updates in the tree or at resolve behind a cancel
EARLY_BEHIND = 8
# cancelled slots, younger log entries of level 0 and updates marked, by kind of cancel
CANCELS = {"flush": (FLUSH_CANCEL, FLUSH_RESTORE, BEHIND),
           "cancel": (CANCEL_SLOTS, RESTORE_SLOTS, BEHIND),
           "early": (EARLY_SLOTS, EARLY_RESTORE, EARLY_BEHIND)}
UNCONTENDED = 15                        # accepting edge to res_valid, operation offered alone
REFUSAL_CHECK = 2                       # cycles after resolve that decide a refused add
WRITE_DELAY = 13                        # traversal issue to the cycle that takes its new slot
DIRECT_DELAY = 11                       # the same when free slots cover every take
RELEASE_LAG = 2                         # cycles from a slot's release to its next take
CENSUS_LEVEL = 6                        # deepest level that a census reads
CENSUS_DRAIN = 9                        # last census issue to the engine's decision
WORD_BOUND = LEVELS - 2                 # new nodes held for a right child, one a level above 7
HELD_BOUND = WRITE_DELAY - 2 + WORD_BOUND
SHRINK_PEAK = 256                       # peak from which a side is rebuilt as it shrinks

# SERIAL ENGINE TIMING
# The RTL's engine searches the path after the restore, counts each candidate's demand one level
# of its packed end a cycle, reads every key in a census pass and lets ingress in after a drain.
SERIAL_RESTORE = {"cancel": 8, "flush": 9, "early": 8}  # cancel to the path search's issue
SERIAL_PATH = 9                         # path search issue to the first demand count
SERIAL_DECIDE = 2                       # decision in two registered steps, then the first issue
SERIAL_CENSUS = 13                      # census pass: slots besides one a key
SERIAL_PICK = 9                         # next candidate after a census that failed both ways
SERIAL_RESUME = 14                      # traversal: slots besides one a key up to ingress


class Node:
    __slots__ = ("tick", "key", "qty", "left_count", "left", "right")

    def __init__(self, tick, key, qty):
        self.tick = tick
        self.key = key
        self.qty = qty
        self.left_count = 0
        self.left = None                # child slot at the next level, or None
        self.right = None

    def leaf(self):
        return self.left is None and self.right is None

    def only_child(self):
        if self.left is None:
            return self.right
        if self.right is None:
            return self.left
        return None


def copy_node(node):
    other = Node(node.tick, node.key, node.qty)
    other.left_count = node.left_count
    other.left = node.left
    other.right = node.right
    return other


def fits(level, size):
    # a subtree topped at this level fits when it needs no level-8 node
    return size <= (1 << (LEVELS - 1 - level)) - 1


def spare_levels(level, size):
    # levels left free above level 8 by a balanced layout of size keys
    return LEVELS - level - size.bit_length()


def read_lag(level):
    # A macro level takes its read address at the edge before its data, so a
    # read sees a write only when it is addressed after the write's edge.
    return 0 if level < FLOP_LEVELS else 1


def open_after(level, cycle):
    # first issue slot whose micro-operation reads this level after a write
    # in this cycle; a micro-operation issued in slot t reads level d in
    # cycle t + 2 + d
    return cycle - 1 - level + read_lag(level)


class Work:
    # Engine work that one update starts. Slots counts every issue slot that
    # the work holds, from the cancel of the younger micro-operations to the
    # slot in which ingress resumes.
    __slots__ = ("cause", "level", "size", "nodes", "micro_ops", "resume", "held",
                 "words", "waits", "descending", "packed", "census", "cancel",
                 "start", "floor", "delay", "entries", "credit", "first")

    def __init__(self, cause, level=None, size=0, nodes=0, micro_ops=0, resume=0,
                 held=0, words=0, waits=0, descending=False, packed=None, census=0,
                 cancel=0, start=0, floor=0, delay=WRITE_DELAY, entries=None, credit=0, first=None):
        self.cause = cause
        self.credit = credit            # path releases that the check from registers counted
        self.first = first              # deepest level that the first traversal micro-operation reads
        self.delay = delay              # traversal issue to the take of its key
        self.entries = entries          # log entries restored at each level
        self.cancel = cancel            # slots of the micro-operations that the cancel or flush drops
        self.start = start              # cancel to the first census or traversal issue
        self.floor = floor              # cancel to the first slot that the restore leaves to ingress
        self.census = census            # census slots, those of rejected subtrees too
        self.level = level
        self.size = size                # live levels laid out
        self.nodes = nodes              # old nodes passed, dead ones included
        self.micro_ops = micro_ops      # traversal micro-operations, one a live level
        self.resume = resume            # traversal start to the first slot open to ingress
        self.held = held                # most keys read and not yet written
        self.words = words              # most new nodes waiting for their right child's slot
        self.waits = waits              # takes that found no free slot
        self.descending = descending
        self.packed = packed            # "left", "right" or None

    def engine(self):
        # slots from the cancel to the first slot open to ingress
        busy = self.start + self.census + self.resume if self.census or self.resume else 0
        return max(self.floor, busy)

    def slots(self):
        replay = 1 if self.cause == "retry" else 0
        return self.cancel + self.engine() + replay


class Engine:
    # Words that the rebuild engine holds, one a level for a new node whose
    # right child has no slot yet. The flags have no reset and are cleared
    # when a rebuild starts, so a core reset in mid-rebuild leaves none valid.
    def __init__(self):
        self.open = [False] * LEVELS

    def start(self, clear=True):
        if clear:
            self.open = [False] * LEVELS


class Side:
    def __init__(self, side, rebuild=False, policy="guarded", shrink=True, unlink_at_parent=True,
                 pass_spared=True, refusal_restores_own=True, shrink_once=True,
                 remember_give_up=True, early_cancel=True, skip_unwritten=True,
                 start_rule="restored", direct="registers", resume_rule="macro",
                 choice="fill", direction="packed", path_credit="packed", engine="specified"):
        self.side = side
        self.engine_timing = engine     # "specified" or "serial", slot counts only
        self.choice_steps = 0           # serial: demand counting cycles of the last choice
        self.early_cancel = early_cancel  # an attach cancels from its level-7 stage
        self.skip_unwritten = skip_unwritten  # a cancel's restore passes entries without a write
        self.start_rule = start_rule    # "restored", "whole" restore first, or "decided" unchecked
        self.direct = direct            # when keys skip the delay line: "registers", "never", "always"
        self.resume_rule = resume_rule  # "macro" address edge, or "flop" for every level
        self.choice = choice            # "fill", "reach" or "spare"
        self.direction = direction      # "packed" or "rule"
        self.path_credit = path_credit  # "packed", "never" or "always": path releases in the register check
        self.younger = None             # updates behind this one, oldest first, when a stream knows them
        self.kind = None                # cancel or flush of the work that the update starts
        self.rebuild = rebuild          # rebuild engine, otherwise the frozen steps
        self.policy = policy            # which subtrees may be rebuilt
        self.shrink = shrink
        self.unlink_at_parent = unlink_at_parent
        self.pass_spared = pass_spared  # a shrink's cancel waits for its trigger's rank-0 pass
        self.refusal_restores_own = refusal_restores_own
        self.shrink_once = shrink_once  # a shrink that gives up also sets the peak
        self.remember_give_up = remember_give_up
        self.engine = Engine()
        self.clear_flags = True
        self.delay = WRITE_DELAY
        self.peak = 0                   # most live levels since the last shrink attempt
        self.gave_up = False            # every subtree of a refused path failed, side unchanged since
        self.slots = [[None] * (1 << level) for level in range(LEVELS)]
        self.used = [0] * LEVELS
        self.steps = {"reclaim": 0, "refill": 0, "rotate": 0, "rebuild": 0, "none": 0, "detach": 0}
        self.count = 0
        self.work = []                  # engine work of the last operation
        self.flushed = False            # the last operation flushed
        self.answer = None              # the last remove's rank-0 pass, when it took one
        self.keep_snapshot = False
        self.snapshot = None            # the side as the last operation left it before engine work

    def clone(self):
        other = Side.__new__(Side)
        other.__dict__.update(self.__dict__)
        other.slots = [[copy_node(node) if node else None for node in row]
                       for row in self.slots]
        other.used = list(self.used)
        other.steps = dict(self.steps)
        other.work = list(self.work)
        return other

    # FREE MAPS

    def allocate(self, level):
        used = self.used[level]
        slot = ((used + 1) & ~used).bit_length() - 1
        assert slot < (1 << level), "no free slot at level %d" % level
        self.used[level] |= 1 << slot
        return slot

    def release(self, level, slot):
        self.used[level] &= ~(1 << slot)
        self.slots[level][slot] = None

    def free(self, level):
        return (1 << level) - bin(self.used[level]).count("1")

    def root(self):
        return self.slots[0][0]

    def live(self):
        return self.count

    # SEARCHES

    def descend(self, key):
        # entries (level, slot, node, went_left), went_left None where the key was found
        path = []
        level, slot = 0, 0
        node = self.root()
        while node is not None:
            if key == node.key:
                path.append((level, slot, node, None))
                return path
            went_left = key < node.key
            path.append((level, slot, node, went_left))
            child = node.left if went_left else node.right
            if child is None:
                return path
            level, slot = level + 1, child
            node = self.slots[level][slot]
        return path

    def count_path(self, path, delta):
        for _, _, node, went_left in path:
            if went_left:
                node.left_count += delta

    def begin(self):
        self.work = []
        self.flushed = False
        self.refused = False
        self.rank_pass = False
        self.answer = None
        self.snapshot = None
        self.kind = None
        self.behind = 0                 # younger updates that the last cancel or flush marks

    def begin_cancel(self, kind):
        self.kind = kind
        self.behind = max(self.behind, CANCELS[kind][2])

    def freeze(self):
        # what micro-operations cancelled behind this operation see
        if self.keep_snapshot and self.snapshot is None:
            self.snapshot = self.clone()
            self.snapshot.keep_snapshot = False

    def entries(self):
        # Log entries that the restore writes back at each level. A flush
        # restores every entry, one a cycle. A cancel skips the entries of
        # cycles in which the level wrote nothing, so a level restores only
        # what the cancelled micro-operations wrote there.
        _, deepest, _ = CANCELS[self.kind]
        if self.kind == "flush" or not self.skip_unwritten or self.younger is None:
            return [max(0, deepest - level) for level in range(LEVELS)]
        view = self.snapshot or self
        counts = [0] * LEVELS
        for order, (opcode, tick) in enumerate(self.younger[:deepest], 1):
            for level in writes(view, opcode, tick):
                if level <= deepest - order:
                    counts[level] += 1
        return counts

    def timing(self, level):
        # (cancelled slots, first engine slot at or below level, first slot
        # that the restore leaves open to ingress), counted from the cancel
        entries = self.entries()
        cancel = CANCELS[self.kind][0]
        floor = max(entries)
        if self.engine_timing == "serial":
            start = SERIAL_RESTORE[self.kind] + SERIAL_PATH + self.choice_steps + SERIAL_DECIDE
            return cancel, start, floor
        if self.start_rule == "whole":
            return cancel, max(DECIDE, floor), floor
        if self.start_rule == "decided":
            return cancel, DECIDE, floor
        start = max([DECIDE] + [open_after(depth, entries[depth] - 1)
                                for depth in range(level, LEVELS) if entries[depth]])
        return cancel, start, floor

    def add(self, tick, qty):
        self.begin()
        status, path = self.insert(tick, qty)
        if status == FULL and self.rebuild:
            status = self.refuse(tick, qty, path)
        if status == DONE:
            self.gave_up = False
        return status

    def refuse(self, tick, qty, path):
        # A refused add flushes. If a subtree of its path passes the check
        # from the free counts, which needs no census, the add is done: the
        # engine rebuilds that subtree and replays the add, and the beat has
        # left already. Otherwise the add is full and the rebuild of its path,
        # census included, runs after it, unless a refused path has failed
        # every check since the side last changed.
        self.flushed = True
        self.refused = True
        self.begin_cancel("flush")
        self.freeze()
        if not self.refusal_restores_own:
            self.count_path(path[:-1], 1)
        candidates = self.choose(path)
        self.choice_steps = sum(chain_steps(candidate[0], candidate[2], candidate[3]) for candidate in candidates)
        for level, slot, size, packed in candidates:
            descending = self.registers(level, slot, size, packed)
            if descending is not None:
                self.rebuild_subtree(level, slot, size, "retry", packed, descending)
                status, _ = self.insert(tick, qty)
                assert status == DONE, "a replay after a passed check was refused"
                return DONE
        if not self.gave_up and candidates:
            if not self.rebuild_path(path, "refusal"):
                self.gave_up = self.remember_give_up
        elif candidates and self.engine_timing == "serial":
            # the serial engine still searches the path and checks before the full beat
            cancel, start, floor = self.timing(candidates[0][0])
            self.work.append(Work("none", cancel=cancel, start=start, floor=max(floor, start)))
        return FULL

    def insert(self, tick, qty):
        key = side_key(self.side, tick)
        if self.root() is None:
            self.used[0] = 1
            self.slots[0][0] = Node(tick, key, qty)
            self.count += 1
            self.peak = max(self.peak, self.count)
            return DONE, None
        path = self.descend(key)
        level, slot, node, went_left = path[-1]

        if went_left is None:
            if node.qty:
                return DUPLICATE, path
            self.count_path(path[:-1], 1)
            node.qty = qty
            self.count += 1
            self.peak = max(self.peak, self.count)
            return DONE, path

        # A dead level-8 node has no children, so an add that needs one of its
        # children takes it over and the key order holds.
        if level == LEVELS - 1:
            if node.qty:
                return FULL, path
            self.count_path(path[:-1], 1)
            node.tick, node.key, node.qty = tick, key, qty
            self.count += 1
            self.peak = max(self.peak, self.count)
            return DONE, path

        self.count_path(path, 1)
        self.count += 1
        self.peak = max(self.peak, self.count)
        child = self.allocate(level + 1)
        self.slots[level + 1][child] = Node(tick, key, qty)
        if went_left:
            node.left = child
        else:
            node.right = child
        path.append((level + 1, child, self.slots[level + 1][child], None))

        if not self.rebuild:
            self.rotate(path)
        elif level + 1 == LEVELS - 1:
            self.begin_cancel("early" if self.early_cancel else "cancel")
            self.rebuild_path(path, "attach")
        return DONE, path

    def remove(self, tick):
        self.begin()
        key = side_key(self.side, tick)
        path = self.descend(key)
        if not path or path[-1][3] is not None or path[-1][2].qty == 0:
            self.flushed = True
            return MISSING
        best = self.at_rank(0)
        sizes = self.sizes(path)
        self.count_path(path[:-1], -1)
        path[-1][2].qty = 0
        self.count -= 1
        self.gave_up = False
        if not self.rebuild:
            if not self.reclaim(path):
                self.refill(path)
            return DONE

        self.detach(path, sizes)
        if best[0] == tick:
            self.rank_pass = True
            self.answer = self.at_rank(0)
        if self.shrink and self.peak >= SHRINK_PEAK and 2 * self.count < self.peak:
            # The cancel waits for the trigger's own rank-0 pass, which no
            # replay would issue again.
            if best[0] == tick and not self.pass_spared:
                self.answer = None
            self.begin_cancel("cancel")
            rebuilt = self.attempt(0, 0, self.count, "shrink", None) if self.count else True
            if rebuilt or self.shrink_once:
                self.peak = self.count
        return DONE

    def sizes(self, path):
        # live levels below each entry of a path
        out = [self.count]
        for _, _, node, went_left in path[:-1]:
            live = 1 if node.qty else 0
            out.append(node.left_count if went_left else out[-1] - node.left_count - live)
        return out

    def detach(self, path, sizes):
        # A remove that leaves a subtree with no live level unlinks it. Every
        # node of such a subtree lies on the remove's own path, because every
        # dead node keeps a live level below it. The parent clears its pointer
        # and releases the chain top's slot in its own write, and each lower
        # chain node releases its own slot as the remove passes it. After
        # every stage's write a node that lacks a child must have a free slot
        # below it, or an add in the next slot could find neither.
        if sizes[-1] != 1:
            return
        top = sizes.index(1)
        for stage in range(max(top - 1, 0), len(path)):
            level, slot, node, went_left = path[stage]
            if stage == top - 1:
                if went_left:
                    node.left = None
                else:
                    node.right = None
                if self.unlink_at_parent:
                    self.release(level + 1, path[top][1])
                assert self.free(level + 1), "no free slot below a node that lacks a child"
            elif stage > top or top == 0 or not self.unlink_at_parent:
                assert node.only_child() is not None or went_left is None, "dead subtree off the path"
                self.release(level, slot)
        self.steps["detach"] += 1

    def change(self, tick, qty):
        self.begin()
        path = self.descend(side_key(self.side, tick))
        if not path or path[-1][3] is not None or path[-1][2].qty == 0:
            return MISSING
        path[-1][2].qty = qty
        return DONE

    def at_rank(self, rank):
        node = self.root()
        level = 0
        while node is not None:
            live = 1 if node.qty else 0
            if rank < node.left_count:
                child = node.left
            elif rank == node.left_count and live:
                return node.tick, node.qty
            else:
                rank -= node.left_count + live
                child = node.right
            if child is None:
                return None
            level += 1
            node = self.slots[level][child]
        return None

    # FROZEN STEPS

    def reclaim(self, path):
        level, slot, node, _ = path[-1]
        if not node.leaf():
            return False
        if level > 0:
            parent = path[-2][2]
            if path[-2][3]:
                parent.left = None
            else:
                parent.right = None
        self.release(level, slot)
        self.steps["reclaim"] += 1
        return True

    def refill(self, path):
        level, slot, node, _ = path[-1]
        if level == LEVELS - 1:
            return False
        for from_left in (True, False):
            child = node.left if from_left else node.right
            if child is None:
                continue
            leaf = self.slots[level + 1][child]
            if not leaf.leaf():
                continue
            node.tick = leaf.tick
            node.key = leaf.key
            node.qty = leaf.qty
            if from_left:
                node.left = None
                node.left_count = 0
            else:
                node.right = None
            self.release(level + 1, child)
            self.steps["refill"] += 1
            return True
        return False

    def rotate(self, path):
        # path ends with the node just attached
        if len(path) < 3:
            return False
        top, middle, new = path[-3], path[-2], path[-1]
        level = middle[0]
        grand, parent = top[2], middle[2]
        if grand.only_child() is None or parent.only_child() is None:
            return False

        keys = sorted((grand, parent, new[2]), key=lambda node: node.key)
        low, mid, high = [(node.tick, node.key, node.qty) for node in keys]
        self.release(level + 1, new[1])

        # parent slot keeps its side, the other child takes the next free slot
        parent_slot = middle[1]
        other_slot = self.allocate(level)
        if top[3]:
            left_slot, right_slot = parent_slot, other_slot
        else:
            left_slot, right_slot = other_slot, parent_slot
        row = self.slots[level]
        row[left_slot] = Node(*low)
        row[right_slot] = Node(*high)
        grand.tick, grand.key, grand.qty = mid
        grand.left = left_slot
        grand.right = right_slot
        grand.left_count = 1 if low[2] else 0
        self.steps["rotate"] += 1
        return True

    # REBUILD

    def choose(self, path):
        # Subtrees of the path that fit, best first, as (level, slot, size,
        # packed). The path runs straight from a top when it turns one way
        # only below it, and the layout is then packed away from that way, so
        # the room is left where the next levels will come. Most levels left
        # free above level 8 is best, and the lower subtree wins among equals.
        size = self.count
        candidates = []
        for index, (level, slot, node, went_left) in enumerate(path):
            if fits(level, size):
                turns = {entry[3] for entry in path[index:-1] if entry[3] is not None}
                packed = "left" if turns == {False} else "right" if turns == {True} else None
                candidates.append((spare_levels(level, size), level, slot, size, packed))
            if went_left is None:
                break
            live = 1 if node.qty else 0
            size = node.left_count if went_left else size - node.left_count - live
        edge = len({entry[3] for entry in path[:-1]}) == 1
        if self.choice in ("reach", "fill"):
            # A layout packed to one end takes fewer than three adds there
            # when its key next to the trigger lands below level 5. A subtree
            # that needs a census goes after those that pass from the free
            # counts. On the side's edge path the emptier subtree goes first,
            # by its size scaled to its level, because its layout leaves the
            # most room for the adds that the edge takes next.
            def key(candidate):
                spare, level, slot, size, packed = candidate
                census = self.registers(level, slot, size, packed) is None
                short = packed is not None and size > (1 << (LEVELS - 1 - level)) - 4
                if edge and self.choice == "fill":
                    return census, short, size << level, -level
                return census, short, -spare, -level
            candidates.sort(key=key)
        else:
            candidates.sort(key=lambda candidate: (-candidate[0], -candidate[1]))
        return [candidate[1:] for candidate in candidates]

    def rule(self, level, slot, size, packed):
        # traversal direction, True for descending
        if self.direction == "packed" and packed is not None:
            return packed == "left"
        top = self.slots[level][slot]
        return 2 * top.left_count > size

    def credit(self, packed):
        # A layout packed away from the trigger is traversed from the
        # trigger's end, so its first micro-operation follows the trigger's
        # path down to level 8 and releases one old node at every level d
        # below the top in cycle 2 + d. Each is free for a take by cycle 11,
        # and the first take comes in cycle 12.
        if self.path_credit == "always":
            return 1
        if self.path_credit == "packed" and packed is not None and self.direction == "packed":
            return 1
        return 0

    def registers(self, level, slot, size, packed):
        # direction of a rebuild whose free slots and path releases cover
        # every new node, or None
        credit = self.credit(packed)
        if any(need > self.free(depth) + credit
               for depth, need in enumerate(demand(level, size, packed)) if depth > level):
            return None
        return self.rule(level, slot, size, packed)

    def decide(self, level, slot, size, packed):
        # Direction of a rebuild that can never wait, and the census slots
        # spent on deciding it, or no direction. Free slots that cover every
        # new node of every level are read from registers. Otherwise a census
        # gives the first read of every old node, from which the engine counts
        # each level's free slots at every take, in both directions.
        rule = self.registers(level, slot, size, packed)
        if rule is not None:
            return rule, 0
        if self.policy == "shadow":
            return None, 0
        entries, top = self.subtree(level, slot)
        rule = self.rule(level, slot, size, packed)
        if self.policy == "unguarded":
            return rule, 0
        shape, new_top = layout(level, size, packed)
        census = census_slots(level)
        for passes, descending in enumerate((rule, not rule), 1):
            if self.engine_timing == "serial":
                census = passes * (size + SERIAL_CENSUS)
            if schedule(self, level, entries, top, shape, new_top, descending,
                        self.delay)[4] == 0:
                return descending, census
        return None, census

    def rebuild_path(self, path, cause):
        # The trigger cancels the younger micro-operations only when some
        # subtree of its path fits, which resolve reads from the path sizes.
        candidates = self.choose(path)
        if not candidates:
            self.work.append(Work("none"))
            self.steps["none"] += 1
            return False
        self.freeze()
        if cause != "refusal":
            self.choice_steps = sum(chain_steps(candidate[0], candidate[2], candidate[3]) for candidate in candidates)
        spent = 0
        for level, slot, size, packed in candidates:
            if spent and self.engine_timing == "serial":
                spent += SERIAL_PICK
            descending, census = self.decide(level, slot, size, packed)
            spent += census
            if descending is not None:
                self.rebuild_subtree(level, slot, size, cause, packed, descending, spent)
                return True
        cancel, start, floor = self.timing(candidates[0][0])
        self.work.append(Work("none", census=spent, cancel=cancel, start=start, floor=floor))
        self.steps["none"] += 1
        return False

    def attempt(self, level, slot, size, cause, packed):
        self.freeze()
        self.choice_steps = chain_steps(level, size, packed)
        descending, census = self.decide(level, slot, size, packed)
        if descending is None:
            cancel, start, floor = self.timing(level)
            self.work.append(Work("none", census=census, cancel=cancel, start=start, floor=floor))
            self.steps["none"] += 1
            return False
        self.rebuild_subtree(level, slot, size, cause, packed, descending, census)
        return True

    def subtree(self, level, slot):
        # old nodes in key order as [level, slot, node, parent index]
        entries = []

        def gather(depth, index):
            node = self.slots[depth][index]
            left = gather(depth + 1, node.left) if node.left is not None else None
            here = len(entries)
            entries.append([depth, index, node, None])
            right = gather(depth + 1, node.right) if node.right is not None else None
            for child in (left, right):
                if child is not None:
                    entries[child][3] = here
            return here

        top = gather(level, slot)
        return entries, top

    def rebuild_subtree(self, level, slot, size, cause, packed, descending, census=0):
        entries, top = self.subtree(level, slot)
        keys = [(node.tick, node.key, node.qty) for _, _, node, _ in entries if node.qty]
        assert len(keys) == size, "subtree size"
        shape, new_top = layout(level, size, packed)
        self.engine.start(self.clear_flags)
        # Free slots and path releases that cover every take need no later
        # release, so each key can take its slot in the cycle after level 8.
        delay = self.delay
        passed = self.registers(level, slot, size, packed) is not None
        if self.direct == "always" or (self.direct == "registers" and passed):
            delay = DIRECT_DELAY
        live = [entry[0] for entry in entries if entry[2].qty]
        first = (live[-1] if descending else live[0]) if live else None
        micro_ops, resume, held, words, waits = schedule(self, level, entries, top, shape,
                                                         new_top, descending, delay,
                                                         self.engine, self.resume_rule)
        assert waits == 0 or self.policy == "unguarded", "a rebuild write waited for a slot"
        if self.engine_timing == "serial":
            resume = size + SERIAL_RESUME

        for depth, index, _, _ in entries:
            self.release(depth, index)

        # The top keeps its slot, so the pointer above it does not change.
        def place(index):
            depth, left, right, count = shape[index]
            node = Node(*keys[index])
            node.left_count = count
            if index == new_top:
                here = slot
                self.used[depth] |= 1 << slot
            else:
                here = self.allocate(depth)
            self.slots[depth][here] = node
            node.left = place(left) if left is not None else None
            node.right = place(right) if right is not None else None
            return here

        if size:
            place(new_top)
        cancel, start, floor = self.timing(level)
        self.work.append(Work(cause, level, size, len(entries), micro_ops, resume, held,
                              words, waits, descending, packed, census, cancel, start, floor,
                              delay, self.entries(), self.credit(packed) if passed else 0, first))
        self.steps["rebuild"] += 1

    # INVARIANTS

    def check(self):
        for level in range(LEVELS):
            row = self.slots[level]
            mask = sum(1 << slot for slot, node in enumerate(row) if node)
            assert mask == self.used[level], "free map of level %d" % level
        root = self.root()
        if root is None:
            assert all(not used for used in self.used), "nodes without a root"
            return 0

        seen = set()
        keys = []

        def walk(level, slot):
            node = self.slots[level][slot]
            assert node is not None, "pointer to free slot %d.%d" % (level, slot)
            assert (level, slot) not in seen, "slot %d.%d shared" % (level, slot)
            seen.add((level, slot))
            assert node.key == side_key(self.side, node.tick), "key of %d.%d" % (level, slot)
            assert 0 <= node.tick <= 0xFFFF and 0 <= node.qty <= 0xFFFFFF
            if level == LEVELS - 1:
                assert node.leaf(), "child below level 8"
            left = walk(level + 1, node.left) if node.left is not None else 0
            assert node.left_count == left, "left count of %d.%d" % (level, slot)
            assert left <= (1 << (LEVELS - 1 - level)) - 1
            keys.append(node.key)
            right = walk(level + 1, node.right) if node.right is not None else 0
            below = left + (1 if node.qty else 0) + right
            assert below or not self.rebuild, "dead subtree at %d.%d" % (level, slot)
            return below

        live = walk(0, 0)
        assert live == self.count, "live level count"
        used = sum(bin(mask).count("1") for mask in self.used)
        assert used == len(seen), "unreachable slots"
        assert all(a < b for a, b in zip(keys, keys[1:])), "key order"
        return live

    def ticks(self):
        out = []

        def walk(level, slot):
            node = self.slots[level][slot]
            if node.left is not None:
                walk(level + 1, node.left)
            if node.qty:
                out.append((node.tick, node.qty))
            if node.right is not None:
                walk(level + 1, node.right)

        if self.root() is not None:
            walk(0, 0)
        return out

    def depth(self):
        deepest = -1
        for level in range(LEVELS):
            if self.used[level]:
                deepest = level
        return deepest


def layout(level, size, packed=None):
    # Shape of size keys topped at level, as [level, left, right, left count]
    # by key index. A range takes its middle key, the upper one of the two
    # middles when the range is even, so the left part holds the extra key.
    # Packed to one side, the range at the packed end gives the other part as
    # many keys as fit one level lower and keeps the rest.
    shape = [None] * size

    def place(depth, low, high, at_end):
        if low >= high:
            return None
        count = high - low
        room = (1 << (LEVELS - 2 - depth)) - 1
        if at_end and packed == "left":
            middle = low + min(count - 1, room)
        elif at_end and packed == "right":
            middle = high - 1 - min(count - 1, room)
        else:
            middle = (low + high) // 2
        left = place(depth + 1, low, middle, at_end and packed == "right")
        right = place(depth + 1, middle + 1, high, at_end and packed == "left")
        shape[middle] = [depth, left, right, middle - low]
        return middle

    top = place(level, 0, size, packed is not None)
    return shape, top


def flipped(shape, new_top):
    # a layout seen in descending key order
    end = len(shape) - 1
    out = [None] * len(shape)
    for index, (depth, left, right, count) in enumerate(shape):
        out[end - index] = [depth, None if right is None else end - right,
                            None if left is None else end - left, count]
    return out, None if new_top is None else end - new_top


def mirrored(entries, top, shape, new_top):
    # the same subtree seen in descending key order
    last = len(entries) - 1
    entries = [[depth, slot, node, None if parent is None else last - parent]
               for depth, slot, node, parent in reversed(entries)]
    return (entries, last - top) + flipped(shape, new_top)


def write_cycles(shape, delay):
    # (level, cycle) of each new node's write, by traversal order: at the
    # take of its right child in that order, or at its own take without one
    return [(node[0], (key if node[2] is None else node[2]) + delay)
            for key, node in enumerate(shape)]


def demand(level, size, packed):
    # new slots that a layout takes at each level, the top excluded
    need = [0] * LEVELS
    if size:
        shape, top = layout(level, size, packed)
        for index, node in enumerate(shape):
            if index != top:
                need[node[0]] += 1
    return need


def chain_steps(level, size, packed):
    # serial engine: cycles that count a candidate's demand, one a level of its packed end
    if packed is None:
        return 1
    steps = 0
    while size:
        steps += 1
        size -= 1 + min(size - 1, (1 << (LEVELS - 2 - level)) - 1)
        level += 1
    return steps


def census_slots(level):
    # one read-only micro-operation for each level-6 place below the top
    return (1 << max(0, CENSUS_LEVEL - level)) + CENSUS_DRAIN


def schedule(side, level, entries, top, shape, new_top, descending, delay=WRITE_DELAY,
             engine=None, rule="macro"):
    # Timing of a rebuild after the restore, in cycles from the issue of the
    # first traversal micro-operation. Returns (micro-operations, first slot
    # open to ingress, most keys held, most new nodes held for their right
    # child's slot, takes that found no free slot).
    #
    # Micro-operation k is a rank query for the k-th live level of the subtree
    # in traversal order, issued in slot k, and reads level d in cycle k + 2 + d.
    # Each level keeps the old node that the traversal last read there, and a
    # micro-operation that passes the same node takes it from that register, so
    # every old node is read from its macro once and its slot is released at
    # that first read. The key of micro-operation k takes its new slot in cycle
    # k + delay, one take a cycle in all. A new node is written when its
    # right child's slot is taken, or at its own take when it has none. The new
    # top is written into the old top's slot.
    if descending:
        entries, top, shape, new_top = mirrored(entries, top, shape, new_top)
    live = [index for index, entry in enumerate(entries) if entry[2].qty]
    size = len(live)

    first = [None] * len(entries)
    for key, index in enumerate(live):
        while index is not None and first[index] is None:
            first[index] = key
            index = entries[index][3]
    assert None not in first, "an old node with no live level below it"

    credit = side.policy != "shadow"
    events = {depth: [] for depth in range(level, LEVELS)}
    if credit:
        for index, (depth, _, _, _) in enumerate(entries):
            if index != top:
                events[depth].append((first[index] + 2 + depth + RELEASE_LAG, 1))
    take = [key + delay for key in range(size)]
    for key, node in enumerate(shape):
        if key != new_top:
            events[node[0]].append((take[key], 0))

    waits = 0
    for depth, timeline in events.items():
        free = side.free(depth)
        for _, step in sorted(timeline):
            if step:
                free += 1
            elif free > 0:
                free -= 1
            else:
                waits += 1

    # Takes come in key order. A node with a right child holds its word at its
    # level until that child's take, when both are written.
    engine = engine or Engine()
    parent = [None] * size
    for key, node in enumerate(shape):
        if node[2] is not None:
            parent[node[2]] = key
    for key, node in enumerate(shape):
        if parent[key] is not None:
            above = shape[parent[key]][0]
            assert engine.open[above], "no word held for the parent of a right child"
            engine.open[above] = False
        if node[2] is not None:
            assert not engine.open[node[0]], "level %d holds a stale word" % node[0]
            engine.open[node[0]] = True
    assert not any(engine.open), "a word left held after the rebuild"

    read = [key + 2 + entries[live[key]][0] for key in range(size)]
    write = [cycle for _, cycle in write_cycles(shape, delay)]
    for key in range(size):
        assert read[key] < take[key], "a key taken before its read"
    # A micro-operation issued at the resume reads every level after its last
    # rebuild write. With the flop rule at every level, a rebuild topped at a
    # macro level would resume a slot early.
    if rule == "macro":
        resume = max([size] + [open_after(shape[key][0], write[key]) for key in range(size)])
    else:
        resume = max([size] + [write[key] - 1 - shape[key][0] for key in range(size)])

    def most(spans):
        edges = sorted([(begin, 1) for begin, _ in spans] + [(end, -1) for _, end in spans])
        count = peak = 0
        for _, step in edges:
            count += step
            peak = max(peak, count)
        return peak

    held = most([(read[key], write[key]) for key in range(size)])
    words = most([(take[key], write[key]) for key in range(size) if write[key] > take[key]])
    return size, resume, held, words, waits


def writes(side, opcode, tick):
    # levels at which the search of an update writes a node or a free-map bit
    path = side.descend(side_key(side.side, tick))
    if not path:
        return {0} if opcode == ADD else set()
    out = {entry[0] for entry in path if entry[3]}
    level, _, node, went_left = path[-1]
    if opcode == ADD:
        if went_left is not None and level < LEVELS - 1:
            out |= {level, level + 1}
        elif not node.qty:
            out.add(level)
    elif went_left is None and node.qty:
        out.add(level)
        sizes = side.sizes(path)
        if sizes[-1] == 1:
            top = sizes.index(1)
            out |= {path[stage][0] for stage in range(max(top - 1, 0), len(path))}
    return out


def slots_held(side):
    # issue slots that the last operation held, its own included; a refused
    # add's work holds its flush
    carried = any(work.cancel for work in side.work)
    flush = FLUSH_SLOTS if side.flushed and not carried else 0
    return 1 + side.rank_pass + flush + sum(work.slots() for work in side.work)


def latency(side):
    # Accepting edge to res_valid of the last operation, offered alone. The
    # status of a refused add waits for nothing that the engine does after
    # resolve except the check from the free counts.
    cycles = UNCONTENDED + side.rank_pass
    if side.refused:
        cycles += REFUSAL_CHECK + sum(work.census for work in side.work if work.cause == "retry")
    return cycles


def mark_of(side, opcode, tick, strict=True):
    # The mark that a search of this side sets, or None. An add that ends at
    # a live level-8 node is marked only when no subtree of its path fits,
    # because otherwise the engine tries a subtree after it.
    path = side.descend(side_key(side.side, tick))
    if opcode == REMOVE:
        live = path and path[-1][3] is None and path[-1][2].qty
        return None if live else MISSING
    if not path:
        return None
    level, _, node, went_left = path[-1]
    if went_left is None:
        return DUPLICATE if node.qty else None
    if level == LEVELS - 1 and node.qty and not (strict and side.choose(path)):
        return FULL
    return None


class Stream:
    # Adds and removes of one side offered one a cycle. The updates in the
    # tree or at resolve behind a flush or a rebuild cancel finish their
    # search on the side as the trigger left it and mark their queue entries,
    # and a marked entry is replayed as a probe that changes nothing.
    def __init__(self, side, strict=True):
        self.side = side
        self.strict = strict
        side.keep_snapshot = True
        self.marks = {}
        self.slots = []                 # slots held by each operation
        self.works = []                 # engine work of each operation
        self.cancels = 0
        self.probes = 0
        self.wrong = 0

    def run(self, operations):
        return [self.issue(operations, index) for index in range(len(operations))]

    def issue(self, operations, index):
        side = self.side
        opcode, tick = operations[index]
        spent = 0
        mark = self.marks.pop(index, None)
        if mark is not None:
            self.probes += 1
            spent = 1
            if mark_of(side, opcode, tick, self.strict) == mark:
                side.begin()
                self.slots.append(spent)
                self.works.append([])
                return mark
            self.wrong += 1
            spent += FLUSH_SLOTS
            self.cancel(operations, index, side)

        side.younger = operations[index + 1:index + 1 + FLUSH_RESTORE]
        status = side.add(tick, 1) if opcode == ADD else side.remove(tick)
        side.younger = None
        self.slots.append(spent + slots_held(side))
        self.works.append(side.work)
        if side.flushed or any(work.cancel for work in side.work):
            self.cancel(operations, index, side.snapshot or side, side.behind or BEHIND)
        return status

    def cancel(self, operations, index, view, behind=BEHIND):
        self.cancels += 1
        for later in range(index + 1, min(index + 1 + behind, len(operations))):
            if later not in self.marks:
                mark = mark_of(view, *operations[later], strict=self.strict)
                if mark is not None:
                    self.marks[later] = mark


class TreeBook:
    def __init__(self, **options):
        self.sides = (Side(BID, **options), Side(ASK, **options))

    def best(self, side):
        return self.sides[side].at_rank(0)

    def apply(self, word):
        op = decode(word)
        tree = self.sides[op["side"]]
        opcode = op["opcode"]

        if opcode == QUERY:
            tree.begin()
            return query_word(op, tree.at_rank(op["rank"]))
        if opcode == ADD and op["qty"]:
            status = tree.add(op["tick"], op["qty"])
        elif opcode == CHANGE and op["qty"]:
            status = tree.change(op["tick"], op["qty"])
        elif opcode == REMOVE:
            status = tree.remove(op["tick"])
        else:
            tree.begin()
            status = BAD
        return update_word(op, status, self.best(BID), self.best(ASK))

    def check(self):
        return [tree.check() for tree in self.sides]


class Mismatch(Exception):
    pass


def lockstep(tree, book, word):
    # The tree may refuse an add that the book takes. Every other result
    # word must match to the bit.
    result = tree.apply(word)
    refused = fields(result)["status"] == FULL
    expected = book.apply(word, refuse=refused)
    if result != expected:
        raise Mismatch("word %016x: tree %s, book %s" % (
            word, fields(result), fields(expected)))
    return result
