import argparse
import sys
from collections import deque
from multiprocessing import Pool
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import oct_model as model  # noqa: E402

CASES = HERE.parent / "tests" / "cases"
SEGMENT_BOUND = 6400
MODE_NAMES = ["submanifold", "stride2", "dilating"]

# Changes that the model can add to the pipeline of route_4c
CHANGES = ["early_offer", "group_reach", "handoff_queue", "two_words", "ring", "follow", "small_store", "build_ahead",
           "write_queue"]
EARLIER_CHANGES = CHANGES[:6]
SHORT = {"early_offer": "W2", "group_reach": "W5", "handoff_queue": "HQ", "two_words": "2W", "ring": "RG",
         "follow": "FW", "small_store": "SS", "build_ahead": "BA", "write_queue": "WQ"}

# Store and write queue sizes, and the slot number that marks a stored brick
STORE_BEATS = 1
STORE_DEPTH = 1
QUEUE_DEPTH = 3
STORE = 2

# Measured C of the sign-off bench on the RTL of route_4c
MEASURED = {
    8: {"submanifold": 9883, "stride2": 8509, "dilating": 10133, "rows": 8567, "alternating_stride2": 9714,
        "alternating_submanifold": 10700, "alternating_dilating": 9719, "alternating_medium_stride2": 7072,
        "alternating_medium_submanifold": 8726, "alternating_medium_dilating": 8952, "planes": 7177,
        "sparse_submanifold": 7493, "sparse_stride2": 7494, "sparse_dilating": 8729},
    4: {"submanifold": 8909, "stride2": 8157, "dilating": 10868, "rows": 7919, "alternating_stride2": 10010, "alternating_submanifold": 11019, "alternating_dilating": 9809, "alternating_medium_stride2": 7629, "alternating_medium_submanifold": 9977, "alternating_medium_dilating": 9186, "planes": 7278, "sparse_submanifold": 7403, "sparse_stride2": 7403, "sparse_dilating": 9038},
}


# MORTON HELPERS
def group_code(x, y, z):
    return model.interleave(x, y, z, 3)


# CASE FILES
class Brick:
    """One brick in one mode: its key words, its windows by coarse group, and its part of the pace."""

    def __init__(self, name, beats, mode, lanes):
        self.name = name
        self.words = [[key for valid, key in model.slots(beat) if valid] for beat in beats]
        result = model.run_brick(beats, mode)
        if result.errors:
            raise ValueError(f"{name} is a dropped brick, which the sustained segments hold none of")
        self.beats = len(beats)
        self.window_count = len(result.windows)
        self.records = len(result.records)
        self.quarters = int(4 * result.window_pace(lanes))
        self.windows = list(zip(result.windows, result.window_counts))
        groups = {}
        for code, count in self.windows:
            groups.setdefault(code >> 3, []).append((code, count))
        self.coarse = sorted(groups.items())
        self.token = not self.windows


def read_set(name):
    """Bricks of a case file as (name, beats, [(records, windows, pace8, pace4) per mode])."""
    tokens = (CASES / f"{name}.txt").read_text().split("\n", 1)[1].split()
    position = 0
    count = int(tokens[position])
    position += 1
    bricks = []
    for _ in range(count):
        label, beats, _keys = tokens[position], int(tokens[position + 1]), int(tokens[position + 2])
        position += 3
        data = [int(word, 16) for word in tokens[position:position + beats]]
        position += beats
        modes = []
        for _mode in range(4):
            _, records, windows, pace8, pace4 = (int(word) for word in tokens[position:position + 5])
            position += 5 + records
            modes.append((records, windows, pace8, pace4))
        bricks.append((label, data, modes))
    return bricks


def slot_sets():
    """Segments that take the bank slot of a brick still being walked, from the bench's slots set when it is
    there, else from their definitions: low_corner is keys 0 to 2,047, high_corner keys 30,720 to 32,767."""
    table = {}
    if (CASES / "slots.txt").exists():
        for label, beats, modes in read_set("slots"):
            segment = label.split("_", 1)[0]
            table.setdefault(segment, []).append((label, beats, modes))
        return table
    low = model.beats_from_keys(list(range(2048)))
    high = model.beats_from_keys(list(range(30720, 32768)))
    one_a = model.beats_from_keys([model.voxel_key(5, 5, 5)])
    one_b = model.beats_from_keys([model.voxel_key(6, 5, 5)])
    table["w2"] = [("low_corner", low, None), ("single_555", one_a, None), ("single_655", one_b, None)]
    table["w3"] = [("low_corner", low, None), ("high_corner", high, None)]
    table["w5"] = [("low_corner", low, None), ("single_555", one_a, None), ("high_corner", high, None),
                   ("single_655", one_b, None)]
    return table


def segments():
    """The bench's sustained segments in its order, as (name, case set, mode)."""
    table = [(MODE_NAMES[mode], "workload", mode) for mode in range(3)]
    table.append(("rows", "rows", 0))
    table += [(f"alternating_{MODE_NAMES[mode]}", "alternating", mode) for mode in (1, 0, 2)]
    table += [(f"alternating_medium_{MODE_NAMES[mode]}", "medium", mode) for mode in (1, 0, 2)]
    table += [(f"slots_{segment}_{MODE_NAMES[mode]}", segment, mode) for mode in range(3)
              for segment in ("w2", "w3", "w5")]
    table.append(("planes", "planes", 0))
    table += [(f"sparse_{MODE_NAMES[mode]}", "sparse", mode) for mode in range(3)]
    return table


_SET_CACHE = {}


def segment_bricks(set_name, mode, lanes):
    key = (set_name, mode, lanes)
    if key not in _SET_CACHE:
        if set_name in ("w2", "w3", "w5"):
            listed = slot_sets()[set_name]
        else:
            listed = read_set(set_name)
        bricks = []
        for name, beats, modes in listed:
            brick = Brick(name, beats, mode, lanes)
            if modes is not None:
                records, windows, pace8, pace4 = modes[mode]
                if (records, windows, pace8 if lanes == 8 else pace4) != (brick.records, brick.window_count,
                                                                         brick.quarters):
                    raise ValueError(f"{set_name} brick {name} disagrees with the reference model")
            bricks.append(brick)
        _SET_CACHE[key] = bricks
    return _SET_CACHE[key]


def rate_bound(beats, windows, records, lanes):
    return max(beats, windows * 8 // lanes, (records + 3) // 4)


def pace(bricks, lanes):
    """S = max over n of the key beats of bricks 1 to n plus the window pace of bricks n to N, the W sum rounded
    up, and B beside it."""
    quarters_after = 0
    best = 0
    beats_before = sum(brick.beats for brick in bricks)
    for brick in reversed(bricks):
        quarters_after += brick.quarters
        best = max(best, beats_before + (quarters_after + 3) // 4)
        beats_before -= brick.beats
    beats = sum(brick.beats for brick in bricks)
    windows = sum(brick.window_count for brick in bricks)
    records = sum(brick.records for brick in bricks)
    return best, rate_bound(beats, windows, records, lanes), beats, (quarters_after + 3) // 4


def sent_bricks(set_name, mode, lanes):
    bricks = segment_bricks(set_name, mode, lanes)
    beats = sum(brick.beats for brick in bricks)
    windows = sum(brick.window_count for brick in bricks)
    records = sum(brick.records for brick in bricks)
    bound = rate_bound(beats, windows, records, lanes)
    passes = (SEGMENT_BOUND + bound - 1) // bound
    return bricks * passes, passes



# PIPELINE
def passes_of(keys):
    """Keys that one pass writes: a key waits while an earlier pending key of its bank is in another group."""
    chosen = []
    for index, key in enumerate(keys):
        bank = (key >> 6) & 7
        group = key >> 6
        if all(not ((other >> 6) & 7 == bank and other >> 6 != group) for other in keys[:index]):
            chosen.append(key)
    return chosen


def in_box(group, box):
    x, y, z = model.deinterleave(group, 3)
    return box[0] <= x <= box[1] and box[2] <= y <= box[3] and box[4] <= z <= box[5]


def prepare(brick):
    """Per-brick tables that the changes need."""
    if hasattr(brick, "box"):
        return
    # The walker fetches whole coarse groups, whose windows read groups 2c to 2c+2 on each axis, so the box
    # covers every group that a window of an occupied coarse group reads.
    coordinates = [model.deinterleave(code >> 3, 2) for code, _ in brick.windows]
    brick.box = []
    for axis in range(3):
        values = [coordinate[axis] for coordinate in coordinates] or [0]
        brick.box += [2 * min(values), min(2 * max(values) + 2, 7)]
    # The walker may pass coarse group c only when no later key can set the bit of c or of a group below it, so
    # it waits for the highest group that any coarse group up to c reaches.
    reach = [group_code(*(min(2 * value + 2, 7) for value in model.deinterleave(coarse, 2))) for coarse in range(64)]
    brick.coarse_high = [max(reach[:coarse + 1]) for coarse, _ in brick.coarse]
    # group progress once word i is written: every group below the next word's first group is final
    brick.word_progress = []
    for index in range(len(brick.words)):
        following = next((word[0] >> 6 for word in brick.words[index + 1:] if word), 512)
        brick.word_progress.append(following - 1)


class Result:
    def __init__(self, cycles, stats):
        self.cycles = cycles
        self.stats = stats


def simulate(bricks, lanes, changes=(), limit=400000, trace=False, store_beats=STORE_BEATS, store_depth=STORE_DEPTH,
             queue_depth=QUEUE_DEPTH):
    """Cycles from the first accepted key beat to the last record beat, for bricks sent back to back into an idle
    block with rec_ready high."""
    changes = set(changes)
    early_offer = "early_offer" in changes
    group_reach = "group_reach" in changes
    handoff_depth = 2 if "handoff_queue" in changes else 1
    two_words = "two_words" in changes
    write_queue = "write_queue" in changes
    ring = "ring" in changes or write_queue         # the write queue serves the ring
    follow = "follow" in changes
    small_store = "small_store" in changes
    build_ahead = "build_ahead" in changes and small_store
    eight = lanes == 8
    count = len(bricks)
    stats = {}
    for brick in bricks:
        prepare(brick)

    def note(name):
        stats[name] = stats.get(name, 0) + 1

    # CRITICAL PATH LOG
    log_port = {}
    log_pass = {}
    log_issue = {}
    log_walker = {}
    built_at = {}
    taken_at = {}

    # KEY PORT AND KEY BUFFERS
    ring_words = 1024
    descriptor_limit = 4
    send_brick = 0
    send_beat = 0
    key_ready = True
    slot_busy = [None, None]        # brick holding each key slot (two-slot buffers)
    ring_used = 0                   # ring words written and not yet read
    descriptors = 0                 # bricks in the ring that the builder has not released
    ring_base = {}
    ring_bricks = deque()           # bricks in the ring that the builder has not released, in order
    ring_write = 0
    beat = None                     # (brick, word, last) in the buffer write stage
    pending = deque()               # accepted beats not yet written (write queue)
    stored = {}                     # brick -> words written before this cycle
    offered = deque()               # bricks offered to the builder, in order
    first_accept = None
    port_done = {}                  # brick -> cycle in which its last word was written

    # BUILDER
    read_brick = None               # brick whose next word the sequencer reads
    read_address = 0
    command = None                  # (brick, [words], last) read from the buffers in this cycle
    fresh = None                    # (brick, [keys], last, highest word) at the buffer output
    hold = None                     # the same for a word that needs another pass
    bank_fill = 0
    bank_owned = False
    owned_slot = 0
    build_brick = None
    walk_position = [512] * 3       # slot 2, the store, keeps no position
    walk_brick = [None] * 3         # brick whose walk each position follows
    waiting = [None] * 3            # built brick whose slot is still walked (early offer)
    deferred = [None] * 3           # lowest group whose clear waits for the walk to release the slot
    build_high = -1
    handoff = deque()               # bricks offered to the walker: (brick, slot, token)
    progress = {}                   # brick -> groups final, as the walker sees them (follow)
    progress_delay = deque()
    taken = set()                   # bricks the walker has taken
    store_free = store_depth if small_store else 0
    in_store = set()                # bricks built into the store and not yet walked

    # WALKER
    scan = None                     # [brick, slot, next coarse index]
    fetch = None                    # (windows, token, close, slot, brick)
    queue = deque()
    issue = None                    # (has_window, close, slot, code, records, brick)
    issue_half = False
    current = None                  # (windows left, close, slot, brick)

    # WINDOW STAGES AND COMPACTOR
    address = raw = window = entry_input = None
    address_half = raw_half = window_half = input_half = False
    pipe_advance = True
    occupied = [False, False]
    entry_complete = [False, False]
    entry_count = [0, 0]
    entry_close = [False, False]
    target = [0, 0]
    head = 0
    tail = 0
    last_emit = None
    closed = 0

    def macro_of(brick_index, word):
        if ring:
            return (ring_base[brick_index] + word) % 4
        return (brick_index % 2, word % 2)

    cycle = 0
    while closed < count:
        cycle += 1
        if cycle > limit:
            state = dict(source=source and source[0], last=last, hold=hold and hold[0], fresh=fresh and fresh[0],
                         command=command, read_brick=read_brick, offered=list(offered), handoff=list(handoff),
                         waiting=waiting, position=walk_position, walk_brick=walk_brick, scan=scan, queue=len(queue),
                         owned=(bank_owned, owned_slot, bank_fill), progress=dict(list(progress.items())[-3:]))
            raise RuntimeError(f"no end after {limit} cycles, {closed} of {count} bricks closed: {state}")

        if trace:
            if issue is not None:
                log_issue[cycle] = (issue[5], issue[0], pipe_advance)
            inside = [entry[4] for entry in queue] + [entry[4] for entry in (fetch,) if entry is not None]
            inside += [entry[3] for entry in (current,) if entry is not None]
            inside += [scan[0]] if scan is not None else []
            if inside:
                log_walker[cycle] = min(inside)

        # WALKER TAKE
        credit = len(queue) + (1 if fetch is not None else 0) < 4
        take = None
        candidate = None
        if handoff:
            candidate = handoff[0]
        elif follow and bank_owned and build_brick not in taken and port_done.get(build_brick, cycle) < cycle:
            candidate = (build_brick, owned_slot, False)
        if credit and scan is None and candidate is not None:
            if not (early_offer and waiting[candidate[1]] == candidate[0]):
                take = candidate
            else:
                note("take_waits_clear")
        built_ready = take is not None and bool(handoff)

        # BUILDER PASS
        source = hold if hold is not None else fresh
        keys = source[1] if source is not None else []
        last = source is not None and source[2]
        to_store = source is not None and source[0] in in_store
        bank_slot = owned_slot if bank_owned else bank_fill
        position = walk_position[bank_slot]
        if waiting[bank_slot] is not None:
            position = 0
        elif follow and source is not None and walk_brick[bank_slot] == source[0]:
            position = 512
        ahead = False
        behind_clear = False
        box = None
        if (group_reach and walk_brick[bank_slot] is not None and waiting[bank_slot] is None and position < 512
                and walk_brick[bank_slot] in taken):
            box = bricks[walk_brick[bank_slot]].box
        for key in ([] if to_store else keys):
            group = key >> 6
            if box is not None and in_box(group, box):
                if group >= position or deferred[bank_slot] is not None:
                    ahead = True
                    behind_clear = group < position
                    break
            elif group >= position and box is None:
                ahead = True
                break
        claim_wanted = not bank_owned and bool(keys) and not to_store
        owner = bank_owned or claim_wanted
        if early_offer:
            closing = last and owner and waiting[bank_slot] is not None
        else:
            closing = last and owner and position < 512
        if build_ahead:
            # Stored bricks wait in the store itself, so only bank bricks and tokens fill the queue
            queued = sum(1 for entry in handoff if entry[1] != STORE)
            freed = built_ready and handoff[0][1] != STORE
            full = not to_store and queued >= handoff_depth and not freed
        else:
            full = len(handoff) >= handoff_depth and not built_ready
        blocked = last and full and not (source[0] in taken or (take is not None and take[0] == source[0]))
        stall = ahead or closing or blocked
        if to_store:
            written = [] if stall else list(keys)
        else:
            written = [] if stall else passes_of(keys)
        remaining = [key for key in keys if key not in written]
        pass_final = not remaining and not stall
        claim = claim_wanted and not stall
        built_set = source is not None and pass_final and last
        if trace and source is not None:
            if ahead:
                reason = "deferred" if behind_clear else "group"
            elif closing:
                reason = "walk_end"
            elif blocked:
                reason = "handoff"
            elif remaining:
                reason = "extra"
            else:
                reason = "write"
            log_pass[cycle] = (source[0], reason, bank_owned, walk_brick[bank_slot])
        if source is not None:
            if ahead:
                note("held_group")
            elif closing:
                note("held_walk_end")
            elif blocked:
                note("held_handoff")
            elif remaining:
                note("extra_pass")

        # KEY PORT
        accept = send_brick < count and key_ready
        if accept and first_accept is None:
            first_accept = cycle
        if trace:
            if accept:
                log_port[cycle] = ("accept", send_brick)
            elif write_queue and len(pending) >= queue_depth:
                log_port[cycle] = ("refused", send_brick, None)
            elif send_brick < count:
                holder = slot_busy[send_brick % 2] if not ring else ring_bricks[0] if ring_bricks else None
                log_port[cycle] = ("refused", send_brick, holder)
        writes = [] if write_queue or beat is None else [beat]
        write_macro = macro_of(beat[0], beat[1]) if writes else None

        # BUFFER READ OF THIS CYCLE
        retry = False
        read = None
        if command is not None:
            macros = [macro_of(command[0], word) for word in command[1]]
            if write_queue:
                read = command
            elif macros[0] == write_macro:
                retry = True
                note("refused_read")
            elif write_macro in macros:
                kept = command[1][:macros.index(write_macro)]
                read = (command[0], kept, False)
                note("refused_second_word")
                read_brick = command[0]
                read_address = kept[-1] + 1
            else:
                read = command
        released = None
        if read is not None and read[2]:
            released = read[0]
        if read is not None and ring:
            ring_used -= len(read[1])

        # QUEUED WRITES
        # The builder's reads win. Queued beats go in order into buffers that no read of this cycle uses.
        if write_queue:
            busy = [macro_of(read[0], word) for word in read[1]] if read is not None else []
            while pending and len(writes) < 2 and macro_of(pending[0][0], pending[0][1]) not in busy:
                busy.append(macro_of(pending[0][0], pending[0][1]))
                writes.append(pending.popleft())
            if pending:
                note("write_waits")

        # SEQUENCER
        def available(brick_index, word):
            if word < stored.get(brick_index, 0):
                return True
            return any(entry[0] == brick_index and entry[1] == word for entry in writes)

        def whole(brick_index):
            return brick_index in port_done or any(entry[0] == brick_index and entry[2] for entry in writes)

        def pairs(brick_index, word):
            return two_words and available(brick_index, word) and (whole(brick_index) or write_queue)

        def small(brick_index):
            return small_store and not bricks[brick_index].token and bricks[brick_index].beats <= store_beats

        # A brick goes to the store only once its size is known, and to a bank slot when the store is full
        def startable(brick_index):
            if not available(brick_index, 0):
                return False
            return not small_store or whole(brick_index) or available(brick_index, store_beats - 1)

        new_command = None
        if retry:
            new_command = command
        elif pass_final:
            if read_brick is not None:
                if available(read_brick, read_address):
                    words = [read_address]
                    if pairs(read_brick, read_address + 1):
                        words.append(read_address + 1)
                    is_last = words[-1] == bricks[read_brick].beats - 1
                    new_command = (read_brick, words, is_last)
                    read_address = words[-1] + 1
                    if is_last:
                        read_brick = None
            elif offered and startable(offered[0]):
                start = offered.popleft()
                if small(start) and store_free > 0:
                    in_store.add(start)
                    store_free -= 1
                words = [0]
                if pairs(start, 1):
                    words.append(1)
                is_last = words[-1] == bricks[start].beats - 1
                new_command = (start, words, is_last)
                if not is_last:
                    read_brick = start
                    read_address = words[-1] + 1

        # KEY PORT STATE
        for entry in writes:
            stored[entry[0]] = entry[1] + 1
            if entry[2]:
                port_done[entry[0]] = cycle
        new_beat = None
        starts = False
        if accept:
            brick = bricks[send_brick]
            starts = send_beat == 0
            new_beat = (send_brick, send_beat, send_beat == brick.beats - 1)
            if starts:
                offered.append(send_brick)
                if ring:
                    ring_base[send_brick] = ring_write
                    ring_bricks.append(send_brick)
                    descriptors += 1
                else:
                    slot_busy[send_brick % 2] = send_brick
            if ring:
                ring_used += 1
                ring_write = (ring_write + 1) % ring_words
            send_beat += 1
            if send_beat == brick.beats:
                send_brick += 1
                send_beat = 0
        if released is not None:
            if ring:
                descriptors -= 1
                ring_bricks.remove(released)
            else:
                slot_busy[released % 2] = None
        # key_ready is a register, decided from this cycle's transfer and release
        if write_queue and new_beat is not None:
            pending.append(new_beat)
            new_beat = None
        if ring:
            key_ready = ring_used < ring_words and (send_beat > 0 or descriptors < descriptor_limit)
            if write_queue:
                key_ready = key_ready and len(pending) < queue_depth
        else:
            key_ready = send_beat > 0 or slot_busy[send_brick % 2] is None
        if not key_ready and send_brick < count:
            note("key_refused")

        # BUILDER STATE
        if hold is None and fresh is not None:
            fresh = None
        if not pass_final and source is not None:
            hold = (source[0], remaining, source[2], source[3])
        else:
            hold = None
        if read is not None:
            brick = bricks[read[0]]
            keys = [key for word in read[1] for key in brick.words[word]]
            fresh = (read[0], keys, read[2], read[1][-1])
        command = new_command
        beat = new_beat

        if claim:
            bank_owned = True
            owned_slot = bank_fill
            bank_fill ^= 1
            build_brick = source[0]
            if follow:
                progress[source[0]] = -1
        if follow and source is not None and pass_final and bank_owned:
            progress_delay.append((cycle + 2, source[0], bricks[source[0]].word_progress[source[3]]))

        # DEFERRED CLEARS
        # A pass clears the groups between the brick's highest group so far and its own highest group. Those that
        # the walked brick can still read wait, from the lowest of them, until the walk releases the slot.
        if group_reach and source is not None and (written or built_set) and (bank_owned or claim):
            high = max((key >> 6 for key in written), default=build_high)
            clear_to = 511 if built_set else high
            walked_box = None
            if walk_brick[bank_slot] is not None and waiting[bank_slot] is None and position < 512:
                walked_box = bricks[walk_brick[bank_slot]].box
            if walked_box is not None and deferred[bank_slot] is None:
                for group in range(max(build_high + 1, position), clear_to + 1):
                    if in_box(group, walked_box) and not any(key >> 6 == group for key in written):
                        deferred[bank_slot] = group
                        note("clear_deferred")
                        break
            build_high = max(build_high, high)
        if built_set:
            build_high = -1

        # GROUP POSITIONS
        walk_read = None
        if pipe_advance and address is not None and address[0] and not address_half:
            walk_read = address
        if walk_read is not None and walk_read[2] == STORE and walk_read[1]:
            in_store.discard(walk_read[5])
            store_free += 1
        for slot in (0, 1):
            if built_set and (bank_owned or claim) and bank_slot == slot:
                brick_index = source[0]
                if follow and walk_brick[slot] == brick_index:
                    pass
                elif early_offer and walk_position[slot] < 512:
                    waiting[slot] = brick_index
                else:
                    walk_position[slot] = 0
                    walk_brick[slot] = brick_index
            if walk_read is not None and walk_read[2] == slot and slot != STORE:
                if walk_read[1]:
                    if waiting[slot] is not None:
                        walk_position[slot] = 0
                        walk_brick[slot] = waiting[slot]
                        waiting[slot] = None
                    else:
                        walk_position[slot] = 512
                        walk_brick[slot] = None
                    deferred[slot] = None
                else:
                    if follow and walk_brick[slot] != walk_read[5]:
                        walk_brick[slot] = walk_read[5]
                    walk_position[slot] = walk_read[3] + 1
        if built_set:
            built_at[source[0]] = cycle
            token = not (bank_owned or claim or to_store)
            if follow and not token and not to_store:
                progress_delay.append((cycle + 2, source[0], 511))
            if not (source[0] in taken or (take is not None and take[0] == source[0])):
                handoff.append((source[0], STORE if to_store else bank_slot, token))
            if bank_owned or claim:
                bank_owned = False
                build_brick = None
        while progress_delay and progress_delay[0][0] <= cycle + 1:
            _, brick_index, value = progress_delay.popleft()
            progress[brick_index] = max(progress.get(brick_index, -1), value)

        # WALKER SCAN AND FETCH
        new_fetch = None
        if credit:
            if scan is None and take is not None:
                if handoff and handoff[0][0] == take[0]:
                    handoff.popleft()
                taken.add(take[0])
                taken_at[take[0]] = cycle
                brick_index, slot, token = take
                if token:
                    new_fetch = ([], True, True, slot, brick_index)
                else:
                    scan = [brick_index, slot, 0]
            if scan is not None:
                brick_index, slot, index = scan
                brick = bricks[brick_index]
                ready = True
                if follow and slot != STORE:
                    final = progress.get(brick_index, -1)
                    is_end = index == len(brick.coarse) - 1
                    if is_end:
                        ready = final >= 511
                    else:
                        ready = brick.coarse_high[index] <= final
                    if not ready:
                        note("walker_follows")
                if ready:
                    windows = brick.coarse[index][1]
                    close = index == len(brick.coarse) - 1
                    new_fetch = (list(windows), False, close, slot, brick_index)
                    scan = None if close else [brick_index, slot, index + 1]
        if fetch is not None:
            queue.append(fetch)
        fetch = new_fetch

        # COMPACTOR SELECTION
        eligible = [occupied[j] and entry_complete[j] for j in (0, 1)]
        left = [entry_count[j] - target[j] for j in (0, 1)]
        done = [eligible[j] and left[j] <= 4 for j in (0, 1)]
        near = [eligible[j] and left[j] <= 8 for j in (0, 1)]
        retire = done
        remain = [eligible[j] and not retire[j] for j in (0, 1)]
        emitted = 0
        for k in range(4):
            if any(eligible[j] and 0 <= target[j] + k < entry_count[j] for j in (0, 1)):
                emitted += 1
        if emitted:
            last_emit = cycle
        arrive = pipe_advance and entry_input is not None
        arrive_new = arrive and (eight or not input_half)
        arrive_last = arrive and (eight or input_half)
        fill = (1 - tail) if (not eight and input_half) else tail
        next_occupied = [(occupied[j] and not retire[j]) or (arrive_new and tail == j) for j in (0, 1)]
        next_valid = window is not None if pipe_advance else entry_input is not None
        next_half = window_half if pipe_advance else input_half
        next_needs = next_valid and (eight or not next_half)
        ahead_slot = head if remain[head] else 1 - head
        ahead_exists = remain[0] or remain[1]
        ahead_ends = near[ahead_slot]
        advance_next = (not next_needs) or not (next_occupied[0] and next_occupied[1]) or (ahead_exists and ahead_ends)
        if arrive_last:
            other = 1 - fill
            fill_target = target[other] + 4 - entry_count[other] if remain[other] else 0
        for j in (0, 1):
            if retire[j] and entry_close[j]:
                closed += 1
            if arrive_last and fill == j:
                target[j] = fill_target
            elif eligible[j]:
                target[j] += 4
            if retire[j]:
                entry_complete[j] = False
            if arrive and fill == j:
                entry_count[j] = entry_input[4] + (1 if entry_input[1] else 0)
                entry_close[j] = entry_input[1]
                entry_complete[j] = arrive_last
            occupied[j] = next_occupied[j]
        head ^= (1 if retire[0] else 0) ^ (1 if retire[1] else 0)
        if arrive_new:
            tail ^= 1

        # PIPELINE ADVANCE
        if pipe_advance:
            new_entry_input, new_input_half = window, window_half
            window, window_half = raw, raw_half
            raw, raw_half = address, address_half
            address, address_half = issue, issue_half
            step = eight or issue is None or issue_half
            new_half = (not eight) and issue is not None and not issue_half
            if step:
                source_entry = None
                if current is not None:
                    source_entry = current
                elif queue:
                    source_entry = queue.popleft()
                if source_entry is None:
                    issue = None
                    current = None
                else:
                    windows, token, close, slot, brick_index = source_entry
                    single = len(windows) <= 1
                    if token:
                        issue = (False, close, slot, 0, 0, brick_index)
                    else:
                        code, records = windows[0]
                        issue = (True, close and single, slot, code, records, brick_index)
                    current = None if single else (windows[1:], False, close, slot, brick_index)
            issue_half = new_half
            entry_input, input_half = new_entry_input, new_input_half
        pipe_advance = advance_next

    if trace:
        stats.update(critical_path(count, first_accept, last_emit + 5, port_done, built_at, taken_at, log_port,
                                   log_pass, log_issue, log_walker))
    return Result(last_emit + 5 - first_accept + 1, stats)


# CRITICAL PATH
CAUSES = ["key beats", "key slot", "write queue", "port checks", "build", "build passes", "claim", "clears", "hand-off",
          "coarse scan", "issue", "walk", "records", "drain"]


def critical_path(count, first_accept, end, port_done, built_at, taken_at, log_port, log_pass, log_issue,
                  log_walker):
    """Every cycle of C on the critical path, traced back from the last record beat, with the cause it spent."""
    never = end + 1
    last_issue = {}
    for cycle, entry in log_issue.items():
        last_issue[entry[0]] = max(last_issue.get(entry[0], 0), cycle)

    def port(brick, cycle):
        entry = log_port.get(cycle)
        if entry is None or (entry[0] == "accept" and entry[1] > brick):
            return "port checks", ("port", brick)
        if entry[0] == "accept":
            return "key beats", ("port", brick)
        if entry[2] is None:
            return "write queue", ("port", brick)
        return "key slot", ("port", brick, builder(entry[2], cycle)[0])

    def builder(brick, cycle):
        entry = log_pass.get(cycle)
        if entry is not None and entry[0] < brick:
            return builder(entry[0], cycle)
        if entry is None or entry[0] > brick:
            if port_done.get(brick, never) >= cycle:
                return port(brick, cycle)
            return "build", ("builder", brick)
        _, reason, owned, blocker = entry
        if reason == "write":
            if port_done.get(brick, never) >= cycle:
                return port(brick, cycle)
            return "build", ("builder", brick)
        if reason == "extra":
            return "build passes", ("builder", brick)
        if reason == "handoff":
            return "hand-off", ("builder", brick)
        if reason == "deferred":
            return "clears", ("builder", brick)
        if blocker is not None and blocker < brick and last_issue.get(blocker, never) >= cycle:
            return walker(blocker, cycle)
        return ("clears" if owned else "claim"), ("builder", brick)

    def walker(brick, cycle):
        entry = log_issue.get(cycle)
        if entry is not None and entry[0] == brick:
            if not entry[1]:
                return "issue", ("walker", brick)
            return ("walk" if entry[2] else "records"), ("walker", brick)
        if entry is not None and entry[0] < brick:
            return walker(entry[0], cycle)
        inside = log_walker.get(cycle)
        if inside is not None and inside < brick:
            return walker(inside, cycle)
        if taken_at.get(brick, never) <= cycle:
            return "coarse scan", ("walker", brick)
        if built_at.get(brick, never) < cycle:
            return "hand-off", ("walker", brick)
        return builder(brick, cycle)

    path = {cause: 0 for cause in CAUSES}
    final = last_issue[count - 1]
    path["drain"] = end - final
    held = {cause: 0 for cause in CAUSES}
    place = ("walker", count - 1)
    for cycle in range(final, first_accept - 1, -1):
        cause, place = {"port": port, "builder": builder, "walker": walker}[place[0]](place[1], cycle)
        path[cause] += 1
        if len(place) > 2:
            held[place[2]] += 1
            place = place[:2]
    if sum(path.values()) != end - first_accept + 1:
        raise RuntimeError(f"critical path holds {sum(path.values())} cycles of {end - first_accept + 1}")
    return dict([("path " + cause, value) for cause, value in path.items()]
                + [("held " + cause, value) for cause, value in held.items() if value])


# RUNS
def run_one(job):
    name, set_name, mode, lanes, changes, sizes, trace = job
    bricks, passes = sent_bricks(set_name, mode, lanes)
    pace_cycles, bound, beats, window_cycles = pace(bricks, lanes)
    result = simulate(bricks, lanes, changes, trace=trace, store_beats=sizes[0], store_depth=sizes[1],
                      queue_depth=sizes[2])
    return dict(name=name, lanes=lanes, changes=tuple(changes), bricks=len(bricks), beats=beats,
                windows=window_cycles, pace=pace_cycles, bound=bound, cycles=result.cycles,
                rate=100.0 * pace_cycles / result.cycles, stats=result.stats)


def label(changes):
    return "+".join(SHORT[change] for change in CHANGES if change in changes) or "route_4c"


def run_jobs(jobs, workers):
    if workers > 1:
        with Pool(workers) as pool:
            return pool.map(run_one, jobs, chunksize=4)
    return [run_one(job) for job in jobs]


def print_calibration(results):
    print(f"{'segment':34s} {'L':>1s} {'bricks':>6s} {'P':>6s} {'W':>6s} {'S':>6s} {'B':>6s} {'C model':>8s} "
          f"{'rate':>7s} {'C bench':>8s} {'rate':>7s} {'diff':>6s}")
    for row in results:
        measured = MEASURED.get(row["lanes"], {}).get(row["name"])
        if measured:
            bench = f"{measured:8d} {100.0 * row['pace'] / measured:7.2f} {row['rate'] - 100.0 * row['pace'] / measured:6.2f}"
        else:
            bench = f"{'-':>8s} {'-':>7s} {'-':>6s}"
        print(f"{row['name']:34s} {row['lanes']:1d} {row['bricks']:6d} {row['beats']:6d} {row['windows']:6d} "
              f"{row['pace']:6d} {row['bound']:6d} {row['cycles']:8d} {row['rate']:7.2f} {bench}")


def print_causes(results):
    """Critical path cycles per brick by cause, and the key port's refused beats by what held the key slot."""
    print(f"{'cycles per brick':34s} {'L':>1s} " + " ".join(f"{cause:>8.8s}" for cause in CAUSES)
          + f" {'sum':>8s} {'C':>8s}")
    for row in results:
        path = [row["stats"].get("path " + cause, 0) for cause in CAUSES]
        print(f"{row['name']:34s} {row['lanes']:1d} " + " ".join(f"{value / row['bricks']:8.2f}" for value in path)
              + f" {sum(path) / row['bricks']:8.2f} {row['cycles'] / row['bricks']:8.2f}")
    print()
    print(f"{'key slot held by':34s} {'L':>1s} " + " ".join(f"{cause:>8.8s}" for cause in CAUSES))
    for row in results:
        held = [row["stats"].get("held " + cause, 0) for cause in CAUSES]
        print(f"{row['name']:34s} {row['lanes']:1d} " + " ".join(f"{value / row['bricks']:8.2f}" for value in held))


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the Rebun-OCT brick pipeline")
    parser.add_argument("--changes", default="", help="comma list of: " + ", ".join(CHANGES))
    parser.add_argument("--lanes", default="8,4")
    parser.add_argument("--segment", action="append", help="run only these segments")
    parser.add_argument("--search", action="store_true", help="every combination of the changes")
    parser.add_argument("--vary", default=",".join(EARLIER_CHANGES),
                        help="changes that --search combines, on top of --changes")
    parser.add_argument("--compare", action="append", default=[], help="a change set for the table, repeatable")
    parser.add_argument("--stats", action="store_true", help="print the wait counters and the critical path")
    parser.add_argument("--store-beats", type=int, default=STORE_BEATS, help="largest brick of the store, in beats")
    parser.add_argument("--store-depth", type=int, default=STORE_DEPTH, help="bricks the store holds")
    parser.add_argument("--queue-depth", type=int, default=QUEUE_DEPTH, help="beats the write queue holds")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    lanes_list = [int(value) for value in args.lanes.split(",")]
    table = [entry for entry in segments() if not args.segment or entry[0] in args.segment]
    sizes = (args.store_beats, args.store_depth, args.queue_depth)
    base = [c for c in CHANGES if c in args.changes.split(",")]

    if args.search or args.compare:
        if args.search:
            vary = [c for c in CHANGES if c in args.vary.split(",") and c not in base]
            sets = [tuple(c for c in CHANGES if c in base or (c in vary and mask >> vary.index(c) & 1))
                    for mask in range(1 << len(vary))]
        else:
            sets = [tuple(c for c in CHANGES if c in text.split(",")) for text in args.compare]
        jobs = [(name, set_name, mode, lanes, changes, sizes, False) for changes in sets for lanes in lanes_list
                for name, set_name, mode in table]
        results = run_jobs(jobs, args.jobs)
        rates = {(row["changes"], row["lanes"], row["name"]): row["rate"] for row in results}
        if args.search and not base and args.vary == ",".join(EARLIER_CHANGES):
            # The w2 segments are held by the bank slots themselves, so they are listed apart
            others = [entry for entry in table if not entry[0].startswith("slots_w2")]
            held = [entry for entry in table if entry[0].startswith("slots_w2")]
            print(f"{'changes':18s} " + " ".join(f"{'L' + str(lanes) + ' min':>8s} {'lowest segment':31s}"
                                                  for lanes in lanes_list)
                  + " " + " ".join(f"{'w2 L' + str(lanes):>8s}" for lanes in lanes_list))
            for changes in sets:
                cells = []
                for lanes in lanes_list:
                    worst = min(others, key=lambda entry: rates[(changes, lanes, entry[0])])
                    cells.append(f"{rates[(changes, lanes, worst[0])]:8.2f} {worst[0]:31s}")
                for lanes in lanes_list:
                    if held:
                        cells.append(f"{min(rates[(changes, lanes, entry[0])] for entry in held):8.2f}")
                print(f"{label(changes):18s} " + " ".join(cells))
        elif args.search:
            width = max(len(label(changes)) for changes in sets)
            print(f"{'changes':{width}s} " + " ".join(f"{'L' + str(lanes) + ' min':>8s} {'lowest segment':31s}"
                                                      for lanes in lanes_list))
            for changes in sets:
                cells = []
                for lanes in lanes_list:
                    worst = min(table, key=lambda entry: rates[(changes, lanes, entry[0])])
                    cells.append(f"{rates[(changes, lanes, worst[0])]:8.2f} {worst[0]:31s}")
                print(f"{label(changes):{width}s} " + " ".join(cells))
        else:
            width = max([12] + [len(label(changes)) for changes in sets])
            print(f"{'segment':34s} {'L':>1s} " + " ".join(f"{label(changes):>{width}s}" for changes in sets))
            for lanes in lanes_list:
                for name, _, _ in table:
                    print(f"{name:34s} {lanes:1d} "
                          + " ".join(f"{rates[(changes, lanes, name)]:{width}.2f}" for changes in sets))
        return

    changes = tuple(base)
    jobs = [(name, set_name, mode, lanes, changes, sizes, args.stats) for lanes in lanes_list
            for name, set_name, mode in table]
    results = run_jobs(jobs, args.jobs)
    print(f"changes: {label(changes)}")
    print_calibration(results)
    if args.stats:
        for row in results:
            counters = sorted((key, value) for key, value in row["stats"].items()
                              if not key.startswith(("path ", "held ")))
            print(f"{row['name']:34s} {row['lanes']:1d} " + " ".join(f"{key} {value}" for key, value in counters))
        print()
        print_causes(results)


if __name__ == "__main__":
    main()
