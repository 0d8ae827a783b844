"""Writes the testbench's case files tests/cases/NAME.hex from the reference model.

Run from the project root as python3 tests/cases/gen_cases.py [NAME ...]. Every case file
is generated: change the scenarios here and regenerate rather than editing a case file.
"""
import dataclasses
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sst_model as model  # noqa: E402
from stimulus import (ALTERNATE, CLOCK_PIN, PERIODIC, PIN_COUNT, QUIET, RANDOM,  # noqa: E402
                      RANDOM_POLARITY, RISING, TIE, Profile, Segment, fmix32)

MAGIC = 0x53535443
READY_FRAME = 32
ARM_FRAME = 40
HEADER_WORDS = 16
PRELOAD_WORD = 8
PHASE_WORDS = 16

SIGNAL_READABLE = 1
SIGNAL_RESULT_VALID = 2
RAW_RESULTS = 2  # with a result rise: pass and fail before the pin mask

OP_READ = 0
OP_WRITE = 1
OP_KIND2 = 2
OP_KIND3 = 3
CHECK_VALUE = 0
CHECK_LOOP_CODE = 1
CHECK_STATUS = 2

GROUP_AUTO = 0
GROUP_MANUAL = 1
GROUP_RACE = 2

PIN_MASK = 0x009


def pin_index(lane, pin):
    return model.PINS * lane + pin


@dataclasses.dataclass
class Op:
    kind: int
    station: int
    register: int
    data: int = 0
    status: int = model.STATUS_DONE
    expected: int = 0
    mask: int = 0
    alternative: int = 0
    has_alternative: int = 0
    check: int = CHECK_VALUE
    choose: object = dataclasses.field(default=None, repr=False)

    def words(self):
        head = ((self.kind << 30) | (self.status << 28) | (self.has_alternative << 27)
                | (self.check << 24) | (self.station << 12) | self.register)
        return [head, self.data, self.expected, self.mask, self.alternative]


@dataclasses.dataclass
class Group:
    start: int
    deadline: int
    ops: list
    mode: int = GROUP_AUTO

    def words(self):
        out = [self.start, self.deadline, len(self.ops), self.mode]
        for op in self.ops:
            out += op.words()
        return out


def read(station, register):
    return Op(OP_READ, station, register)


def write(station, register, value):
    return Op(OP_WRITE, station, register, data=value)


def bad_kind(kind, station, register, value=0):
    return Op(kind, station, register, data=value, status=model.STATUS_ERROR)


class Phase:

    def __init__(self, frames, seed):
        self.frames = frames
        self.seed = seed
        self.run = lambda f: f >= ARM_FRAME
        self.hold = lambda f: False
        self.restarts = set()
        self.pass_delay = lambda k: (0, 0)
        self.groups = []
        self.profiles = None
        self.kernel_exempt = ()
        self.preload = None  # image of every bank after the init clear
        self.raced = ()  # results whose pin mask is written while they load


# GENERATION

def interval_function(phase):
    changes = []
    for group in phase.groups:
        for op in group.ops:
            if op.kind == OP_WRITE and op.station == 0 and op.register == 0x002:
                changes.append((group.start, max(model.INTERVAL_MIN, op.data & 0xFFFF)))
    changes.sort()

    def interval(frame):
        value = model.INTERVAL_MIN
        for start, new in changes:
            if frame >= start:
                value = new
        return value
    return interval


def status_bits(spans, frame):
    """Lane passes-done and clear-done bits at a frame, or None where not decided."""
    passes_done = None
    clear_done = None
    swaps = spans["swap"]
    if not swaps or frame < swaps[0].lo:
        passes_done = 0
    for k, swap in enumerate(swaps):
        end_next = swaps[k + 1].lo if k + 1 < len(swaps) else 1 << 30
        if swap.hi < frame < end_next:
            if k < len(spans["result"]):
                result = spans["result"][k]
                if frame <= result.lo - 2:
                    passes_done = 0
                elif frame > result.hi:
                    passes_done = 1
            if k < len(spans["clear"]):
                clear = spans["clear"][k]
                if frame < clear.lo:
                    clear_done = 0
                elif frame > clear.hi + model.CLEAR_FRAMES + 2:
                    clear_done = 1
            else:
                clear_done = 0
    return passes_done, clear_done


def evaluate(block, spans, op, frame):
    """Expected (value, mask) of a read at a frame."""
    if op.kind != OP_READ:
        return 0, 0
    state = None
    early, late = spans["state"][frame]
    if early == late:
        state = early
    status, value, mask = block.read_register(op.station, op.register, state)
    op.status = status
    if status != model.STATUS_DONE:
        return 0, 0
    if 1 <= op.station <= model.LANES and op.register == 0x000:
        passes_done, clear_done = status_bits(spans, frame)
        if passes_done is not None:
            value |= passes_done << 3
            mask |= 1 << 3
        if clear_done is not None:
            value |= clear_done << 4
            mask |= 1 << 4
    return value, mask


def writes_pin_mask(group):
    return any(op.kind == OP_WRITE and op.station == 0 and op.register == PIN_MASK
               for op in group.ops)


def check_mask_writes(phase, spans, name):
    """The model takes a group's writes at its start. A PIN_MASK write must therefore end
    before a result can load or start after it, except in a race, which spans one load."""
    results = spans["result"]
    for group in phase.groups:
        if group.mode == GROUP_RACE:
            if not any(group.start < results[k].lo - 1 and group.deadline > results[k].hi
                       for k in phase.raced if k < len(results)):
                raise ValueError(f"{name}: the race from frame {group.start} spans no raced result")
            continue
        if not writes_pin_mask(group):
            continue
        for result in results:
            if not (group.deadline < result.lo - 1 or group.start > result.hi):
                raise ValueError(f"{name}: PIN_MASK written in frames {group.start} to "
                                 f"{group.deadline}, when a result can load")


def raced_shown(phase, spans, frame):
    results = spans["result"]
    return any(results[k].lo - 1 <= frame and (k + 1 >= len(results) or frame <= results[k + 1].hi)
               for k in phase.raced if k < len(results))


def generate_phase(phase, name):
    interval = interval_function(phase)
    spans = model.timing_spans(phase.frames, READY_FRAME, phase.run, phase.hold, interval,
                               phase.pass_delay)
    check_mask_writes(phase, spans, name)

    # the bench runs on for a few frames after the program, which must bring no swap
    tail = model.timing_spans(phase.frames + 30, READY_FRAME, phase.run, phase.hold, interval,
                              phase.pass_delay)
    if len(tail["swap"]) > len(spans["swap"]):
        raise ValueError(f"{name}: a swap falls just after the end of the program")
    block = model.Block(spans, ready_frame=READY_FRAME, kernel_exempt=phase.kernel_exempt)
    if phase.preload is not None:
        block.preload(phase.preload)
    segments = []
    stimulus_sum = 0
    loop_sum = 0
    groups_by_start = {}
    groups_by_deadline = {}
    for group in phase.groups:
        groups_by_start.setdefault(group.start, []).append(group)
        groups_by_deadline.setdefault(group.deadline, []).append(group)
    for frame in range(phase.frames):
        block.slot(frame)
        if frame in phase.restarts:
            block.restart(frame)
        for group in groups_by_start.get(frame, []):
            for op in group.ops:
                if op.choose is not None:
                    op.register = op.choose(block)
                if op.kind == OP_WRITE:
                    op.status = block.write_register(op.station, op.register, op.data)
                elif op.kind in (OP_KIND2, OP_KIND3):
                    op.status = model.STATUS_ERROR
                else:
                    if (op.station == 0 and op.register in (0x005, 0x006)
                            and raced_shown(phase, spans, frame)):
                        raise ValueError(f"{name}: PASS or FAIL read in frame {frame}, whose pin "
                                         "mask the model does not know")
                    op.expected, op.mask = evaluate(block, spans, op, frame)
                    if (op.station - 1, op.register - 0x010) in phase.kernel_exempt:
                        op.mask &= ~0x3F
                    name_entry = model.register_name(op.station, op.register)
                    if name_entry and name_entry[0] in ("BASE", "CLOCK_CODE"):
                        op.check = CHECK_LOOP_CODE
                    if name_entry and name_entry[0] == "STATUS":
                        op.check = CHECK_STATUS
        for group in groups_by_deadline.get(frame, []):
            for op in group.ops:
                if op.kind != OP_READ or op.status != model.STATUS_DONE:
                    continue
                if op.register >= 0x800 and op.station >= 1 and any(
                        clear.lo <= group.deadline and group.start <= clear.hi + model.CLEAR_FRAMES + 2
                        for clear in spans["clear"]):
                    if op.expected:
                        op.alternative = 0
                        op.has_alternative = 1
                    continue
                entry = model.register_name(op.station, op.register)
                if entry and (entry[1] == "RW" or entry[0] == "ID"):
                    continue
                value, mask = evaluate(block, spans, op, frame)
                if mask != op.mask:
                    op.mask &= mask
                if (value ^ op.expected) & op.mask:
                    op.alternative = value
                    op.has_alternative = 1
        seed, period, profiles = phase.profiles(frame, block)
        if ARM_FRAME <= frame < ARM_FRAME + 2:
            profiles = list(profiles)
            for lane in range(model.LANES):
                strobe = profiles[pin_index(lane, 4)]
                if strobe.kind == RANDOM and strobe.density < 32:
                    profiles[pin_index(lane, 4)] = dataclasses.replace(strobe, density=32)
        key = (seed, period, tuple(profile.word() for profile in profiles))
        if not segments or segments[-1][1] != key:
            segments.append((Segment(frame, seed, period, list(profiles)), key))
        windows = segments[-1][0].windows(frame)
        for position in range(8):
            for pin in range(PIN_COUNT):
                value = windows[position][pin]
                stimulus_sum = fmix32(stimulus_sum ^ (value & model.MASK32))
                stimulus_sum = fmix32(stimulus_sum ^ (value >> 32))
        block.windows(frame, phase.run(frame), windows)
    for strobes, clock, _, _ in block.loop_trace:
        for value in strobes:
            loop_sum = fmix32(loop_sum ^ value)
        loop_sum = fmix32(loop_sum ^ clock)
    if block.kernel_warnings:
        raise ValueError(f"{name}: crossing depends on KERNEL_TAPS for {block.kernel_warnings}")
    timeline = []
    for k, swap in enumerate(spans["swap"]):
        timeline.append((SIGNAL_READABLE, 1, swap.lo + 1, swap.hi + 1, 0, 0))
        if k < len(spans["clear"]):
            clear = spans["clear"][k]
            timeline.append((SIGNAL_READABLE, 0, clear.lo, clear.hi, 0, 0))
        if k < len(spans["result"]) and k < len(block.frozen_results):
            entry = block.frozen_results[k]
            if "pass_fail" in entry:
                result = spans["result"][k]
                if k in phase.raced:
                    timeline.append((SIGNAL_RESULT_VALID, 1 | RAW_RESULTS, result.lo, result.hi)
                                    + entry["raw_pass_fail"])
                else:
                    timeline.append((SIGNAL_RESULT_VALID, 1, result.lo, result.hi) + entry["pass_fail"])
                if k + 1 < len(spans["swap"]):
                    after = spans["swap"][k + 1]
                    timeline.append((SIGNAL_RESULT_VALID, 0, after.lo, after.hi, 0, 0))
    timeline.sort(key=lambda item: (item[2], item[0]))
    # epochs closer than a few frames merge, so the bench accepts the old or the last offsets
    epochs = []
    for span, offsets in block.offset_epochs:
        if span.lo >= phase.frames:
            continue
        flat = [offsets[lane][pin] for lane in range(model.LANES) for pin in range(model.DATA_PINS)]
        if epochs and span.lo <= epochs[-1][1] + 3:
            epochs[-1] = [epochs[-1][0], max(span.hi, epochs[-1][1])] + flat
        else:
            epochs.append([span.lo, span.hi] + flat)
    return {"spans": spans, "block": block, "segments": [s for s, _ in segments],
            "stimulus_sum": stimulus_sum, "loop_sum": loop_sum, "timeline": timeline,
            "epochs": epochs}


def control_words(phase):
    words = []
    previous = None
    for frame in range(phase.frames):
        flags = int(phase.run(frame)) | (int(phase.hold(frame)) << 1) | (int(frame in phase.restarts) << 2)
        if flags != previous or frame in phase.restarts or frame - 1 in phase.restarts:
            words.append((frame << 8) | flags)
            previous = flags
    return words


def write_case(name, phases, notes):
    header = [MAGIC, len(phases), READY_FRAME, ARM_FRAME] + [0] * (HEADER_WORDS - 4)

    # The SRAM model writes its image once, after the first clear of the whole bank.
    if any(phase.preload is not None for phase in phases[1:]):
        raise ValueError(f"{name}: only the first phase can start from a preload")
    if phases[0].preload is not None:
        header[PRELOAD_WORD] = 1
        path = os.path.join(ROOT, "tests", "cases", name + "_sram.hex")
        with open(path, "w") as handle:
            handle.write("// generated by tests/cases/gen_cases.py: SRAM preload of every bank, "
                         f"+test={name}\n")
            for word in phases[0].preload:
                handle.write(f"{word & model.MASK32:08x}\n")
    body = []
    results = []
    for index, phase in enumerate(phases):
        result = generate_phase(phase, name)
        results.append(result)
        group_words = []
        group_pointers = []
        for group in phase.groups:
            group_pointers.append(len(group_words))
            group_words += group.words()
        tables = [
            [w for segment in result["segments"] for w in segment.words()],
            control_words(phase),
            group_words,
            [w for item in result["timeline"] for w in item],
            [w for item in result["epochs"] for w in item],
        ]
        counts = [len(result["segments"]), len(tables[1]), len(phase.groups),
                  len(result["timeline"]), len(result["epochs"])]
        start = HEADER_WORDS + len(body)
        header[4 + index] = start
        directory = [0] * PHASE_WORDS
        directory[0] = phase.frames
        pointer = start + PHASE_WORDS
        for slot, (count, table) in enumerate(zip(counts, tables)):
            directory[2 + 2 * slot] = count
            directory[3 + 2 * slot] = pointer
            pointer += len(table)
        directory[12] = result["stimulus_sum"]
        directory[13] = result["loop_sum"]
        directory[15] = pointer
        body += directory
        for table in tables:
            body += table
        body += [directory[7] + offset for offset in group_pointers]
    words = header + body
    path = os.path.join(ROOT, "tests", "cases", name + ".hex")
    with open(path, "w") as handle:
        handle.write(f"// generated by tests/cases/gen_cases.py: {notes}\n")
        for word in words:
            handle.write(f"{word & model.MASK32:08x}\n")
    return results


# SCENARIOS

def quiet_profiles():
    return [Profile() for _ in range(PIN_COUNT)]


def frozen_words(block, lane, pin):
    frozen = 1 - block.accumulating
    bank = block.lanes[lane].banks[pin]
    return bank[frozen * model.SET_WORDS:(frozen + 1) * model.SET_WORDS]


def busiest(lane, pin, rank=0):
    """A histogram read of the frozen word with the given rank of count, chosen at the read."""
    def choose(block):
        words = frozen_words(block, lane, pin)
        ranked = sorted(range(model.SET_WORDS), key=lambda word: (-words[word], word))
        return 0x800 + 128 * pin + ranked[rank]
    return Op(OP_READ, lane + 1, 0, choose=choose)


def workload():
    """Every pin has an edge in every sampled window. The pattern repeats every 16
    frames, so any 400 frames hold the same counts. The last window of each frame
    lands anywhere, which puts neighbouring events on words that differ in one bit."""
    phase = Phase(frames=1740, seed=0x1F2E3D4C)
    centers = [30, 34, 31, 33, 32, 29, 35, 32, 30, 32, 33, 34, 31, 32, 36, 28, 33, 30, 31, 32, 32]
    dense = []
    for pin in range(PIN_COUNT):
        strobe = pin % model.PINS == 4 or pin == CLOCK_PIN
        dense.append(Profile(kind=RANDOM, center=centers[pin], spread=3, density=32, ordered=1,
                             polarity=RANDOM_POLARITY, wide_last=0 if strobe else 1))

    def profiles(frame, block):
        if frame < ARM_FRAME:
            return phase.seed, 0, quiet_profiles()
        return phase.seed, 16, dense
    phase.profiles = profiles
    phase.hold = lambda f: 850 <= f < 1730
    ops = []
    for lane in range(model.LANES):
        for pin in range(model.PINS):
            ops.append(read(lane + 1, 0x020 + pin))
    for lane in range(model.LANES):
        for pin in range(model.PINS):
            ops.append(busiest(lane, pin))
        ops.append(busiest(lane, lane, rank=40))
        ops.append(read(lane + 1, 0x010 + lane))
        ops.append(read(lane + 1, 0x014))
    phase.groups = [Group(1110, 1720, ops)]
    return [phase]


def traffic(seed, centers=None, density=24, spread=1, glitch=2):
    """Moderate traffic with random noise, narrow enough that every kernel finds the same crossing."""
    profiles = []
    for pin in range(PIN_COUNT):
        strobe = pin % model.PINS == 4 or pin == CLOCK_PIN
        center = centers[pin] if centers else 32 + (pin * 7) % 9 - 4
        profiles.append(Profile(kind=RANDOM, center=center, spread=spread,
                                density=28 if strobe else density,
                                polarity=ALTERNATE if strobe else RANDOM_POLARITY,
                                glitch=1 if strobe else glitch))
    return profiles


def hazards():
    """Forwarding distances 1 to 4, alternating and constant edges, edges in slot windows, strobe
    events at every distance from bin 32, a same-bin burst across the first swap, and events
    one, two and three windows apart on words one bit apart."""
    phase = Phase(frames=2480, seed=0x2A17C0DE)
    burst = []
    for lane in range(model.LANES):
        for pin in range(model.DATA_PINS):
            if lane in (0, 1):
                center = (20 if lane == 0 else 40) + 2 * pin
                burst.append(Profile(kind=PERIODIC, center=center, density=pin + 1,
                                     polarity=RISING, slot_edge=1))
            elif lane == 2:
                burst.append(Profile(kind=RANDOM, center=28 + 2 * pin, spread=1, density=28,
                                     polarity=RANDOM_POLARITY, glitch=3))
            elif pin == 0:
                burst.append(Profile(kind=TIE, level=1, spread=2, density=30))
            elif pin == 1:
                burst.append(Profile(kind=RANDOM, center=33, spread=1, density=32, glitch=8,
                                     polarity=RANDOM_POLARITY))
            elif pin == 2:
                # only in even windows, where the alternating strobe edge is falling
                burst.append(Profile(kind=PERIODIC, center=27, density=2, polarity=RISING,
                                     slot_edge=1))
            else:
                burst.append(Profile(kind=RANDOM, center=36, density=32,
                                     polarity=RANDOM_POLARITY, slot_edge=1))
        strobes = {
            0: Profile(kind=PERIODIC, center=32, density=1, polarity=ALTERNATE, slot_edge=1),
            1: Profile(kind=PERIODIC, center=33, density=1, polarity=RISING, slot_edge=1),
            2: Profile(kind=RANDOM, center=31, spread=1, density=22, polarity=RANDOM_POLARITY,
                       slot_edge=1, glitch=6),
            3: Profile(kind=RANDOM, center=31, spread=15, uniform=1, density=32,
                       polarity=ALTERNATE),
        }
        burst.append(strobes[lane])
    burst.append(Profile(kind=RANDOM, center=32, spread=2, density=32, slot_edge=1))

    # The lane 3 strobe covers bins 1 to 61 in the first half of the set and 3 to 63 after.
    later_burst = list(burst)
    later_burst[pin_index(3, 4)] = dataclasses.replace(strobes[3], center=33)

    near_miss = quiet_profiles()
    for pin in range(model.BUS_PINS):
        strobe = pin % model.PINS == 4
        center = 29 if burst[pin].kind == TIE else burst[pin].center
        near_miss[pin] = Profile(kind=RANDOM, center=center, density=32, flip=1,
                                 polarity=RISING if strobe else RANDOM_POLARITY)

    def profiles(frame, block):
        if ARM_FRAME <= frame < 250:
            return phase.seed, 0, burst
        if 250 <= frame < 1000:
            return phase.seed, 0, later_burst
        if 1000 <= frame < 1054:
            return phase.seed, 0, near_miss
        return phase.seed, 0, quiet_profiles()
    phase.profiles = profiles
    phase.kernel_exempt = ((3, 4),)
    phase.hold = lambda f: 458 <= f < 1700 or f >= 1845
    setup = [write(0, 0x002, 413), read(0, 0x002)]
    picks = []
    for lane in (0, 1):
        for pin in range(model.DATA_PINS):
            center = (20 if lane == 0 else 40) + 2 * pin
            for edge in (0, 1):
                picks.append(read(lane + 1, model.hist_register(pin, edge, center)))
            picks.append(read(lane + 1, model.hist_register(pin, 1, center + 8)))
            if pin < 2:
                picks.append(read(lane + 1, model.hist_register(pin, 0, center + 8)))
        picks.append(read(lane + 1, model.hist_register(4, 1 - lane, 32 + lane)))
    for pin in range(3):
        for rank in (0, 1):
            picks.append(busiest(2, pin, rank))
    for pin in (0, 1, 2, 4):
        picks.append(busiest(3, pin, 0))
    picks.append(busiest(3, 1, 3))
    for edge in (0, 1):
        picks.append(read(4, model.hist_register(2, edge, 27)))
        picks.append(read(4, model.hist_register(3, edge, 36)))
    picks += [read(lane + 1, 0x020 + pin) for lane in range(model.LANES) for pin in range(model.PINS)]
    later = []
    for lane in (0, 1):
        for pin in range(model.DATA_PINS):
            center = (20 if lane == 0 else 40) + 2 * pin
            later.append(read(lane + 1, model.hist_register(pin, 1, center)))
    later += [busiest(2, 0, 0), busiest(3, 1, 0), read(0, 0x007)]
    later += [read(lane + 1, 0x020 + pin) for lane in range(model.LANES) for pin in range(model.PINS)]
    phase.groups = [Group(41, 120, setup), Group(715, 1695, picks), Group(2095, 2470, later)]
    return [phase]


def interval_and_hold():
    """Hold during the passes and across a due swap, ring reads that delay the passes past
    the spare frames, a hold raised in the middle of a clear, and a restart just after the
    pending offsets are taken."""
    phase = Phase(frames=1870, seed=0x5EED0003)
    busy = traffic(phase.seed)

    def profiles(frame, block):
        if frame < ARM_FRAME or 1016 <= frame < 1042 or 1424 <= frame < 1448:
            return phase.seed, 0, quiet_profiles()
        return phase.seed, 0, busy
    phase.profiles = profiles
    phase.hold = lambda f: 600 <= f < 900 or f >= 1370
    # Reads of one lane delay that lane's passes by one frame each; 18 of them push the
    # clear past the 15 spare frames.
    phase.pass_delay = lambda k: (18, 18) if k == 1 else (0, 0)
    during_hold = [read(0, 0x001)] + [busiest(lane, lane, 0) for lane in range(model.LANES)]
    during_hold += [read(1, 0x000), read(4, 0x000), busiest(2, 4, 1), read(0, 0x005), read(0, 0x007)]
    during_clear = [busiest(lane, 3 - lane, 0) for lane in range(model.LANES)]
    during_clear += [read(0, 0x001), read(1, 0x000)]
    delaying = [busiest(1, pin % model.PINS, pin // 5) for pin in range(18)]
    mid_clear = [read(0, 0x001), read(3, 0x000)]
    final = [read(0, 0x001), read(0, 0x007)] + [busiest(lane, 1, 0) for lane in range(model.LANES)]
    final += [read(lane + 1, 0x000) for lane in range(model.LANES)]
    phase.groups = [
        Group(700, 895, during_hold),
        Group(905, 1012, during_clear),
        Group(1032, 1300, delaying),
        Group(1385, 1420, mid_clear),
        Group(1700, 1865, final),
    ]

    # The restart comes four frames after the last read of the first pass 1, once the
    # pending offsets are taken, so the second swap must load zeros. A kernel flush that
    # ran longer would take them after the restart, from a counted offset of zero.
    spans = model.timing_spans(phase.frames, READY_FRAME, phase.run, phase.hold,
                               interval_function(phase), phase.pass_delay)
    first_pass = spans["pass1"][0]
    if first_pass.lo != first_pass.hi:
        raise ValueError("interval: the first pass 1 ends in an undecided frame")
    phase.restarts = {first_pass.hi + 4}
    return [phase]


def estimator():
    """Closed loop on skewed data pins at SCALE 16 and 8, WIDTH_SHIFT 1 and 4, a stuck pin,
    sparse pins, a wide eye and a spike that the smoothing must pass over. The fourth swap
    loads offsets counted under negative offsets, and sparse pins at bin 63 hit the word that
    the previous clear of their set wrote last."""
    phase = Phase(frames=1700, seed=0x0E5717A7)
    skews = {(0, 0): 10, (0, 1): -7, (0, 2): 0, (0, 3): 28, (1, 0): -10, (1, 1): 29,
             (1, 2): 6, (1, 3): 3}
    # Lane 1 pin 0 runs under a negative offset from the second swap on, so bit 8 of the
    # offset that each later swap counts is set.
    open_loop = {(3, 0): 31, (3, 2): -3, (3, 3): 5}
    bins_per_step = {0: 1, 1: 2}

    def data_profile(lane, pin, block, frame):
        # Five even bins of about 380: the crossing leads its neighbours by less than 512,
        # while the tap pairs around it sum to either side of 512.
        if (lane, pin) == (2, 0) and frame < 440:
            return Profile(kind=RANDOM, center=37, spread=1, uniform=1, density=22,
                           polarity=RANDOM_POLARITY)
        if (lane, pin) in skews:
            offset = block.lanes[lane].in_force[pin]
            signed = offset - 1024 if offset >= 512 else offset
            center = 32 + skews[(lane, pin)] - signed * bins_per_step[lane]
            return Profile(kind=RANDOM, center=center, spread=3, ordered=1, density=32,
                           polarity=RANDOM_POLARITY)
        if lane == 2:
            return [Profile(kind=QUIET, level=1),
                    Profile(kind=PERIODIC, center=31, spread=0, density=19, polarity=ALTERNATE),
                    Profile(kind=PERIODIC, center=2, spread=0, density=9, polarity=RISING),
                    Profile(kind=RANDOM, center=63, spread=0, density=20,
                            polarity=RANDOM_POLARITY)][pin]
        if (lane, pin) in open_loop:
            return Profile(kind=RANDOM, center=32 + open_loop[(lane, pin)],
                           spread=0 if pin == 0 else 3, ordered=1, density=20 if pin == 0 else 32,
                           polarity=RANDOM_POLARITY)
        return Profile(kind=RANDOM, center=41, spread=7, ordered=1, density=32, spike=1,
                       polarity=RANDOM_POLARITY)

    def profiles(frame, block):
        if frame < ARM_FRAME:
            return phase.seed, 0, quiet_profiles()
        out = []
        for lane in range(model.LANES):
            for pin in range(model.DATA_PINS):
                out.append(data_profile(lane, pin, block, frame))
            # more than 32 busy bins, so the width is 0 whatever the crossing
            out.append(Profile(kind=RANDOM, center=32, spread=11, uniform=1, density=32,
                               polarity=ALTERNATE))
        out.append(Profile(kind=RANDOM, center=32, spread=2, density=32))
        return phase.seed, 0, out
    phase.profiles = profiles
    phase.kernel_exempt = tuple((lane, 4) for lane in range(model.LANES))
    setup = [write(0, 0x004, 20), write(2, 0x002, 8), write(3, 0x003, 200), write(4, 0x004, 1),
             write(4, 0x002, 24), write(2, 0x004, 4), read(2, 0x002), read(3, 0x003), read(4, 0x004),
             read(2, 0x004), read(0, 0x004)]
    groups = [Group(45, 200, setup)]
    reads = [
        [read(1, 0x010), read(2, 0x011), read(3, 0x010), read(3, 0x011), read(3, 0x013),
         read(4, 0x011), read(4, 0x014), read(1, 0x018), read(2, 0x019), read(3, 0x021)],
        [read(1, 0x010), read(2, 0x010), read(3, 0x012), read(4, 0x010), read(2, 0x01B),
         read(4, 0x01A), read(4, 0x01B), read(3, 0x020), read(3, 0x023), read(0, 0x006)],
        [read(1, 0x010), read(3, 0x018), read(0, 0x005), read(1, 0x014), read(2, 0x014),
         read(3, 0x014), read(3, 0x023), read(4, 0x020)],
    ]
    for k, start in enumerate((705, 1105, 1505)):
        groups.append(Group(start, start + 133 if k < 2 else start + 93, reads[k]))

    # MIN_EVENTS of lane 2 drops to 0 after pass 1 has compared it, so its quiet pin must
    # still report no transitions. The minimum is back before the next pass 1 ends.
    groups.append(Group(990, 1090, [write(3, 0x003, 0), read(3, 0x003)]))
    groups.append(Group(1245, 1355, [read(3, 0x010), write(3, 0x003, 64), read(3, 0x003)]))
    phase.groups = sorted(groups, key=lambda group: group.start)
    return [phase]


def loops():
    """Loop codes cycle by cycle: strobes with missing edges, lock and loss of lock, a clock
    pin that saturates the integral path, restarts, and one clock-pin step for the latency."""
    phase = Phase(frames=1000, seed=0x100B5EED)
    phase.restarts = {150, 300, 840}
    phase.pass_delay = lambda k: (8, 8) if k == 0 else (0, 0)

    def profiles(frame, block):
        if frame < ARM_FRAME or 150 <= frame < 180 and frame != 160:
            return phase.seed, 0, quiet_profiles()
        out = []
        if frame == 160:
            out = quiet_profiles()
            out[CLOCK_PIN] = Profile(kind=PERIODIC, center=20, density=63)
            return phase.seed, 0, out
        locking = 60 <= frame < 110
        for lane in range(model.LANES):
            for pin in range(model.DATA_PINS):
                if frame < 440:
                    out.append(Profile(kind=RANDOM, center=32, spread=11, uniform=1, density=26,
                                       polarity=RANDOM_POLARITY))
                else:
                    out.append(Profile(kind=RANDOM, center=30 + 2 * pin + lane, spread=1,
                                       density=26, polarity=RANDOM_POLARITY))
            if locking:
                out.append(Profile(kind=RANDOM, center=32, spread=2, density=32, ordered=1))
            elif lane == 0:
                out.append(Profile(kind=RANDOM, center=33, spread=2, density=16 if frame > 41 else 32,
                                   polarity=RANDOM_POLARITY))
            else:
                out.append(Profile(kind=RANDOM, center=30 + 2 * lane, spread=2,
                                   density=30 if frame > 41 else 32, polarity=ALTERNATE))
        if locking:
            clock = Profile(kind=RANDOM, center=32, spread=2, density=32, ordered=1)
        elif 180 <= frame < 900:
            clock = Profile(kind=RANDOM, center=45, spread=1, density=32)
        elif frame >= 900:
            clock = Profile(kind=RANDOM, center=20, spread=1, density=32)
        else:
            clock = Profile(kind=RANDOM, center=34, spread=3, density=24)
        out.append(clock)
        return phase.seed, 0, out
    phase.profiles = profiles
    # The wide first interval makes its crossings depend on the kernel; the offsets they give
    # are loaded by the second swap and zeroed by the restart in the same frame.
    phase.kernel_exempt = tuple((lane, pin) for lane in range(model.LANES)
                                for pin in range(model.DATA_PINS))
    reads = [busiest(0, pin, rank) for pin in range(model.DATA_PINS) for rank in (0, 1)]
    reads += [read(1, 0x000), read(0, 0x001)]
    results = [read(lane + 1, 0x010 + pin) for lane in range(model.LANES)
               for pin in range(model.DATA_PINS)]
    phase.groups = [Group(450, 690, reads), Group(712, 990, results)]
    return [phase]


def register_map_ops():
    ops = [read(0, register) for register in range(0x00A)]
    for lane in range(model.LANES):
        station = lane + 1
        registers = [0x000, 0x001, 0x002, 0x003, 0x004, 0x005, 0x010, 0x014, 0x018, 0x01B, 0x020,
                     0x024]
        if lane in (0, 3):
            registers = sorted(model.LANE_REGISTERS)
        ops += [read(station, register) for register in registers]
        ops.append(read(station, model.hist_register(lane, 1, 33)))
        ops.append(read(station, model.hist_register(4, 0, 63)))
    return ops


def error_ops():
    # 0x009 holds PIN_MASK from release 1.1, so the top's unlisted read is probed at 0x00A
    ops = []
    for station, register in ((0, 0x00A), (0, 0x0FF), (0, 0x800), (0, 0xFFF), (1, 0x006),
                              (1, 0x00F), (2, 0x015), (2, 0x01C), (3, 0x017), (3, 0x025),
                              (4, 0x7FF), (1, 0xA80), (2, 0xB3F), (4, 0xBFF), (3, 0xC00),
                              (5, 0x000), (6, 0x002), (15, 0x800)):
        ops.append(read(station, register))
    for station, register in ((0, 0x000), (0, 0x001), (0, 0x005), (0, 0x006), (0, 0x007),
                              (0, 0x008), (1, 0x000), (2, 0x001), (3, 0x010), (4, 0x018),
                              (1, 0x020), (2, 0x900), (0, 0x00A), (5, 0x002)):
        ops.append(write(station, register, 0x5A5A5A5A))
    ops += [write(lane + 1, 0x005, 9 + 2 * lane) for lane in range(model.LANES)]
    ops += [bad_kind(OP_KIND2, 0, 0x000), bad_kind(OP_KIND3, 1, 0x002, 77),
            bad_kind(OP_KIND2, 4, 0x800)]
    ops += [read(0, 0x000), read(0, 0x002), read(1, 0x000), read(2, 0x001), read(3, 0x010),
            read(4, 0x018), read(1, 0x020), read(2, 0x900), read(2, 0x002)]
    ops += [read(lane + 1, 0x005) for lane in range(model.LANES)]
    return ops


def write_ops():
    ops = [write(0, 0x002, 100), read(0, 0x002), write(0, 0x002, 399), read(0, 0x002),
           write(0, 0x002, 65535), read(0, 0x002), write(0, 0x002, 401), read(0, 0x002),
           write(0, 0x002, 400), read(0, 0x002),
           write(0, 0x003, 0x3F), read(0, 0x003), write(0, 0x003, 4), read(0, 0x003),
           write(0, 0x004, 0x15), read(0, 0x004), write(0, 0x004, 8), read(0, 0x004)]
    for lane in range(model.LANES):
        station = lane + 1
        ops += [write(station, 0x002, 0xA5 ^ lane), write(station, 0x003, 0xDEADBEEF >> lane),
                write(station, 0x004, lane + 4)]
    for lane in range(model.LANES):
        station = lane + 1
        ops += [read(station, 0x002), read(station, 0x003), read(station, 0x004)]
    for lane in range(model.LANES):
        station = lane + 1
        ops += [write(station, 0x002, 16), write(station, 0x003, 64), write(station, 0x004, 3)]
    ops += [read(0, 0x002), read(0, 0x003), read(0, 0x004)]
    ops += [write(0, 0x003, 9), write(0, 0x004, 11), write(0, 0x002, 777)]
    ops += [read(lane + 1, register) for lane in range(model.LANES) for register in (0x002, 0x003, 0x004)]
    ops += [read(0, 0x002), read(0, 0x003), read(0, 0x004), write(0, 0x002, 400), write(0, 0x003, 4),
            write(0, 0x004, 8)]
    return ops


def ring():
    """Register maps, errors and writes; the timing cases are driven by the bench."""
    phase = Phase(frames=4300, seed=0x816C0DE5)
    light = traffic(phase.seed, density=6)
    late = list(light)
    late[CLOCK_PIN] = Profile(kind=RANDOM, center=45, spread=1, density=32)
    early = list(light)
    early[CLOCK_PIN] = Profile(kind=RANDOM, center=20, spread=1, density=32)
    phase.run = lambda f: False

    # The clock pin stays late long enough to saturate the integral path, then turns early.
    def profiles(frame, block):
        if frame < ARM_FRAME:
            return phase.seed, 0, quiet_profiles()
        if frame < 1000:
            return phase.seed, 0, late
        if frame < 1200:
            return phase.seed, 0, early
        return phase.seed, 0, light
    phase.profiles = profiles
    phase.groups = [Group(41, 1700, register_map_ops()), Group(1700, 2600, error_ops()),
                    Group(2600, 4200, write_ops())]
    return [phase]


def core_reset():
    """A core reset in mid-traffic, with counts in both sets before it. The traffic after the
    reset hits the same words, so a word left uncleared would show. A second reset is a
    pulse while core_clk is held low, with lane 0 pin 2 counting up to the stop, after
    which that pin's bin-0 words must read 0."""
    first = Phase(frames=900, seed=0xC0DE0001)
    busy = traffic(first.seed, density=28)

    def first_profiles(frame, block):
        if frame < ARM_FRAME:
            return first.seed, 0, quiet_profiles()
        return first.seed, 0, busy
    first.profiles = first_profiles
    first.hold = lambda f: f >= 445
    before = [busiest(lane, 0, 0) for lane in range(model.LANES)]
    before += [write(3, 0x002, 12), read(3, 0x002), read(0, 0x007)]
    first.groups = [Group(700, 825, before)]

    # words that set 1 holds by the time of the reset
    probe = generate_phase(first, "core_reset")
    accumulating = probe["block"].accumulating
    held = []
    for lane in range(model.LANES):
        for pin in (0, 2, 4):
            bank = probe["block"].lanes[lane].banks[pin]
            words = bank[accumulating * model.SET_WORDS:(accumulating + 1) * model.SET_WORDS]
            best = max(range(model.SET_WORDS), key=lambda word: (words[word], -word))
            held.append(read(lane + 1, 0x800 + 128 * pin + best))

    second = Phase(frames=850, seed=0xC0DE0002)
    again = traffic(second.seed, density=20)
    noise = traffic(second.seed ^ 1, density=32)

    # Lane 0 pin 2 has an event in every sampled window from the end of the reads on, so
    # its event register holds a counted event when the bench stops the clock.
    stopping = list(again)
    stopping[pin_index(0, 2)] = Profile(kind=RANDOM, center=33, spread=1, density=32,
                                        polarity=RANDOM_POLARITY)

    def second_profiles(frame, block):
        if frame < 20:
            return second.seed, 0, noise
        if frame < ARM_FRAME:
            return second.seed, 0, quiet_profiles()
        if frame >= 846:
            return second.seed, 0, stopping
        return second.seed, 0, again
    second.profiles = second_profiles
    second.hold = lambda f: f >= 445
    cleared = held + [read(3, 0x002), read(1, 0x010), read(0, 0x005), read(0, 0x007)]
    after = [busiest(lane, pin, 0) for lane in range(model.LANES) for pin in (0, 4)]
    after += [read(0, 0x007)]
    second.groups = [Group(60, 430, cleared), Group(700, 845, after)]

    # After the pulse no transition reaches bin 0, and none of lane 0 pin 2 reaches bin 2.
    third = Phase(frames=520, seed=0xC0DE0003)
    settled = traffic(third.seed, density=24)

    def third_profiles(frame, block):
        if frame < ARM_FRAME:
            return third.seed, 0, quiet_profiles()
        return third.seed, 0, settled
    third.profiles = third_profiles
    third.hold = lambda f: f >= 445
    empty = [read(1, model.hist_register(2, 0, 0)), read(1, model.hist_register(2, 0, 2)),
             read(1, model.hist_register(2, 1, 0))]
    third.groups = [Group(445, 510, empty)]
    return [first, second, third]


def ring_reset():
    """Ring resets during a histogram read in lane 3; tracking goes on."""
    phase = Phase(frames=1500, seed=0x41A6E5E7)
    busy = traffic(phase.seed, density=28)

    def profiles(frame, block):
        if frame < ARM_FRAME:
            return phase.seed, 0, quiet_profiles()
        return phase.seed, 0, busy
    phase.profiles = profiles
    phase.hold = lambda f: 445 <= f < 1490
    lane3 = [busiest(3, pin, 0) for pin in range(model.PINS)]
    lane3 += [read(4, 0x002), read(0, 0x000), read(4, 0x020)]
    phase.groups = [Group(700, 1140, lane3, GROUP_MANUAL)]
    return [phase]


def saturation():
    """Counts near 2^32 from a preload of every bank by the SRAM model. Set 0 holds words that
    saturate while forwarded at distances 1 to 3, a plateau of 33-bit bins that saturates the
    event totals and the kernel sum's top bit, and bins on both sides of the busy-bin threshold.
    Set 1 holds a three-bin peak whose outer bins hold bit 29, with totals just above, at and
    below MIN_EVENTS."""
    phase = Phase(frames=2800, seed=0x5A7E0F11)
    image = [0] * model.BANK_WORDS

    def put(set_, edge, bin_, value):
        image[set_ * model.SET_WORDS + edge * model.BINS + bin_] = value

    # Data pins 0 and 1 and the strobe count on rising words of set 0. Each middle word
    # saturates and its neighbours hold a bit pattern and its complement.
    centers = {0: 20, 1: 44, 4: 32}
    patterns = {0: 0xA5A5A400, 1: 0xC3C3C000, 4: 0x5A5A5800}
    for pin, center in centers.items():
        put(0, 1, center - 1, patterns[pin])
        put(0, 1, center, 0xFFFFFC00)
        put(0, 1, center + 1, ~patterns[pin] & 0xFFFFF000)

    # Five full bins, far enough from the counting words to keep the crossing off the kernel.
    # hmax is then 0x1FFFFFFFE, and the busy-bin threshold 0x3FFFFFFF lies between bins 5, 7
    # and 9 and bins 11 and 13.
    for bin_ in range(53, 58):
        put(0, 0, bin_, 0xFFFFFFFF)
        put(0, 1, bin_, 0xFFFFFFFF)
    for bin_, value in ((5, 0x40000000), (7, 0x40000000), (9, 0x40000000), (11, 0x3FFFFFFF),
                        (13, 0x3FFFFFFF)):
        put(0, 0, bin_, value)

    # Bins 27 and 29 hold bit 29 and bin 28 does not, so a fault that sets bit 29 of one kernel
    # operand moves the crossing from 28, which passes, to a bin that fails.
    for bin_, value in ((27, 0x20000000), (28, 0x10000000), (29, 0x20000000)):
        put(1, 0, bin_, value)
    phase.preload = image

    counting = quiet_profiles()
    for lane in range(model.LANES):
        for pin in (0, 1):
            counting[pin_index(lane, pin)] = Profile(kind=RANDOM, center=centers[pin], spread=1,
                                                     density=24, polarity=RISING)
        counting[pin_index(lane, 4)] = Profile(kind=RANDOM, center=32, spread=1, density=32,
                                               polarity=RISING)

    def profiles(frame, block):
        if frame < ARM_FRAME:
            return phase.seed, 0, quiet_profiles()
        return phase.seed, 0, counting
    phase.profiles = profiles

    # Quiet pins 2 and 3 total exactly 0x50000000 in set 1. Lane 1 takes the largest minimum,
    # lane 2 one above that total and lane 3 the total itself.
    setup = [write(2, 0x003, 0xFFFFFFFF), write(3, 0x003, 0x50000001), write(4, 0x003, 0x50000000),
             read(2, 0x003), read(3, 0x003), read(4, 0x003)]
    first = []
    second = []
    for lane in range(model.LANES):
        station = lane + 1
        first += [read(station, 0x020 + pin) for pin in (2, 4)]
        first += [read(station, 0x010 + pin) for pin in range(model.PINS)]
        for pin, center in centers.items():
            first += [read(station, model.hist_register(pin, 1, bin_))
                      for bin_ in (center - 1, center, center + 1)]
        first += [read(station, model.hist_register(pin, edge, bin_))
                  for pin, edge, bin_ in ((3, 0, 55), (2, 1, 57), (1, 0, 11))]
        second += [read(station, 0x020 + pin) for pin in range(model.PINS)]
        second += [read(station, 0x010 + pin) for pin in range(model.PINS)]
        second += [read(station, model.hist_register(2, 0, 28)),
                   read(station, model.hist_register(4, 1, 32))]
    phase.hold = lambda f: 445 <= f < 1660 or f >= 1800
    phase.groups = [Group(41, 200, setup), Group(705, 1655, first), Group(2060, 2790, second)]

    # The second swap waits for the clear, which leaves its frame open by two, so no event
    # is counted near it.
    spans = model.timing_spans(phase.frames, READY_FRAME, phase.run, phase.hold,
                               interval_function(phase), phase.pass_delay)
    second_swap = spans["swap"][1]
    phase.run = lambda f: f >= ARM_FRAME and not second_swap.lo - 2 <= f <= second_swap.hi + 2
    return [phase]


def kernel():
    """Every bank starts from a preload and no pin counts, so each frozen set is exactly the
    image. Set 0 holds bins 31 and 32 four counts apart (8188 and 8192) between two bins of
    2048, and a bin just above the busy-bin threshold. Set 1 holds the same pair near 2^33/5,
    so that the kernel sums of centres 31 and 32 fall just below and just above 2^33. A fault
    in a kernel bit near those values or in the crossing compare moves the crossing."""
    phase = Phase(frames=2800, seed=0x6E7E4C01)
    image = [0] * model.BANK_WORDS

    def put(set_, edge, bin_, value):
        image[set_ * model.SET_WORDS + edge * model.BINS + bin_] = value

    # Bins 30 and 33 hold bit 11 and keep the margin of 4 for every kernel. The busy-bin
    # threshold of set 0 is 8192 >> 3 = 1024, and bin 10 lies 16 above it.
    put(0, 0, 30, 2048)
    put(0, 0, 31, 8188)
    put(0, 1, 32, 8192)
    put(0, 1, 33, 2048)
    put(0, 1, 10, 1040)
    put(1, 1, 31, 0x66666665)
    put(1, 0, 32, 0x66666668)

    # Set 1 also holds 41 bins just above its busy-bin threshold of 0x0CCCCCCD, far enough
    # from bins 31 and 32 to stay out of every kernel, so every pin fails on its width.
    for bin_ in list(range(0, 21)) + list(range(44, 64)):
        put(1, bin_ % 2, bin_, 0x0D000000)
    phase.preload = image

    def profiles(frame, block):
        return phase.seed, 0, quiet_profiles()
    phase.profiles = profiles
    phase.hold = lambda f: 445 <= f < 1660 or f >= 1800

    def results():
        return [read(lane + 1, 0x010 + pin) for lane in range(model.LANES) for pin in range(model.PINS)]

    # A histogram read of lane 3 in the second passes makes that lane send its results a
    # frame after the others, when the verdicts turn from passing to failing.
    phase.pass_delay = lambda k: (0, 1) if k == 1 else (0, 0)
    phase.groups = [Group(705, 1655, results()),
                    Group(1850, 1900, [read(4, model.hist_register(4, 1, 31))]),
                    Group(2060, 2790, results())]
    return [phase]


def sweep():
    """Every pin and strobe takes transitions at every bin from 1 to 63, with glitches, and
    then equidistant pairs. Set 0 counts this in the first and third intervals, with a clear
    pass between, and is then held while the ring reads every event total and both bin-0
    words of every pin, which no transition can reach. A word that the clear missed shows
    in the totals, and lane 2's words by edge show a strobe edge taken wrongly. Meanwhile
    each loop in turn locks last after a restart."""
    phase = Phase(frames=2700, seed=0x5BEE9001)

    def spread_over(center):
        out = []
        for pin in range(PIN_COUNT):
            if pin == CLOCK_PIN:
                out.append(Profile(kind=RANDOM, center=32, spread=1, density=28))
            else:
                out.append(Profile(kind=RANDOM, center=center, spread=15, uniform=1, density=32,
                                   glitch=4, polarity=RANDOM_POLARITY))
        return out
    low = spread_over(31)
    high = spread_over(33)
    ties = [Profile(kind=TIE, spread=15, density=32, polarity=RANDOM_POLARITY)
            if pin != CLOCK_PIN else low[pin] for pin in range(PIN_COUNT)]

    # After the third swap each loop in turn, the clock pin first, is kept off centre after a
    # restart until the others have locked, so that it locks last and sets seq_locked.
    loops = [CLOCK_PIN] + [pin_index(lane, 4) for lane in range(model.LANES)]
    restarts = [1380 + 60 * k for k in range(len(loops))]

    def locking(frame):
        out = list(ties)
        k = (frame - restarts[0]) // 60
        for pin in loops:
            off = pin == loops[k] and frame - restarts[k] < 30
            out[pin] = Profile(kind=RANDOM, center=45 if off else 32, spread=1, density=32)
        return out

    def profiles(frame, block):
        if frame < ARM_FRAME:
            return phase.seed, 0, quiet_profiles()
        if restarts[0] <= frame < restarts[-1] + 60:
            return phase.seed, 0, locking(frame)
        local = (frame - ARM_FRAME) % 800 if frame < 840 else frame - 840
        if local < 140:
            return phase.seed, 0, low
        if local < 270:
            return phase.seed, 0, high
        return phase.seed, 0, ties
    phase.profiles = profiles
    phase.restarts = set(restarts)
    phase.hold = lambda f: f >= 1245
    phase.kernel_exempt = tuple((lane, pin) for lane in range(model.LANES)
                                for pin in range(model.PINS))
    totals = [read(lane + 1, 0x020 + pin) for lane in range(model.LANES)
              for pin in range(model.PINS)]
    empty = [read(lane + 1, model.hist_register(pin, edge, 0)) for lane in range(model.LANES)
             for pin in range(model.PINS) for edge in (0, 1)]
    # Lane 2 words by edge, where a strobe event read with the wrong polarity moves counts
    by_edge = [read(3, model.hist_register(pin, edge, bin_)) for pin in range(model.DATA_PINS)
               for edge in (0, 1) for bin_ in (39, 60)]
    phase.groups = [Group(1375, 2690, totals + empty + by_edge)]
    return [phase]


# Each pin carries two bits, X and A, five pins to each of the four codes, strobes included.
# The first results of a phase pass the pins whose bits agree, then those whose bits differ;
# the second phase passes the A pins, then the others. With masks X, about ~X, 0 and all
# pins, every pin is masked and unmasked both while it passes and while it fails.
PIN_CODES = [[0, 1, 2, 3, 1], [3, 0, 1, 2, 2], [2, 2, 3, 0, 3], [1, 3, 0, 1, 0]]
MASK_X = sum(1 << pin_index(lane, pin) for lane in range(model.LANES) for pin in range(model.PINS)
             if PIN_CODES[lane][pin] & 1)
MASK_A = sum(1 << pin_index(lane, pin) for lane in range(model.LANES) for pin in range(model.PINS)
             if PIN_CODES[lane][pin] & 2)
RACE_WRITES = 12
RACE_PINS = [index for index in range(model.BUS_PINS) if not (MASK_X ^ MASK_A) >> index & 1]
RING_OP_FRAMES = 11  # frames that one top register access takes on an idle ring


def mask_profiles(passing, idle_allowed):
    """Passing pins sit within a bin of 32, failing ones 9 bins off. Where idle_allowed, the
    failing pins 0, 2 and 4 are idle instead, high or low."""
    out = []
    for lane in range(model.LANES):
        for pin in range(model.PINS):
            index = pin_index(lane, pin)
            strobe = pin == 4
            if passing >> index & 1:
                center = 31 + index % 3
            elif idle_allowed and pin % 2 == 0:
                out.append(Profile(kind=QUIET, level=index % 2))
                continue
            else:
                center = 41 if index % 2 else 23
            out.append(Profile(kind=RANDOM, center=center, spread=1, density=28 if strobe else 24,
                               polarity=ALTERNATE if strobe else RANDOM_POLARITY))
    out.append(Profile(kind=RANDOM, center=32, spread=1, density=28))
    return out


# Each race write moves the mask of one pin that fails at the raced results, since a masked
# pin that passes reads as it would unmasked. Writes less than ten apart move different pins.
def race_value(index):
    value = ~MASK_X ^ (1 << RACE_PINS[3 * index % len(RACE_PINS)])
    return value & (model.MASK32 if index % 2 else model.PIN_MASK_BITS)


def mask():
    """PIN_MASK over four result sets: set at the start, written at the rise of the results,
    raced against the load of the second results, cleared by two core resets and kept by a
    ring reset."""
    every = model.PIN_MASK_BITS
    first = Phase(frames=1140, seed=0x9A5C0001)
    second = Phase(frames=1140, seed=0x9A5C0002)
    busy = mask_profiles(every, False)

    def patterns(phase, sets):
        spans = model.timing_spans(phase.frames, READY_FRAME, phase.run, phase.hold,
                                   interval_function(phase), phase.pass_delay)
        swaps = spans["swap"]
        if any(swap.lo != swap.hi for swap in swaps):
            raise ValueError("mask: a swap frame is not decided")

        def profiles(frame, block):
            if frame < ARM_FRAME:
                return phase.seed, 0, quiet_profiles()
            for swap, profile in zip(swaps, sets):
                if frame < swap.lo:
                    return phase.seed, 0, profile
            return phase.seed, 0, busy
        phase.profiles = profiles
        return spans["result"]

    agree = every & ~(MASK_X ^ MASK_A)
    results = patterns(first, [mask_profiles(agree, False), mask_profiles(every & ~agree, True)])
    # half of the race's writes come before the load
    race_start = results[1].lo - RING_OP_FRAMES * RACE_WRITES // 2

    def shown():
        return [read(0, 0x005), read(0, 0x006)]
    first.groups = [
        Group(41, 160, [write(0, PIN_MASK, 0xFFF00000 | MASK_X), read(0, PIN_MASK)] + shown()
              + [read(0, 0x004)], GROUP_MANUAL),
        Group(results[0].hi + 1, results[0].hi + 250,
              shown() + [write(0, PIN_MASK, ~MASK_X & model.MASK32), read(0, PIN_MASK)] + shown()
              + [read(1, 0x013), read(2, 0x014), read(4, 0x014), read(1, 0x012), read(3, 0x022)],
              GROUP_MANUAL),
        Group(race_start, results[1].hi + RING_OP_FRAMES * (RACE_WRITES // 2 + 4),
              [read(0, PIN_MASK)] + [write(0, PIN_MASK, race_value(k)) for k in range(RACE_WRITES)]
              + [read(0, PIN_MASK)], GROUP_RACE),
    ]
    first.raced = (1,)

    # a short phase between the two core resets
    between = Phase(frames=90, seed=0x9A5C0003)
    patterns(between, [])
    between.groups = [Group(READY_FRAME, 85, [read(0, PIN_MASK), write(0, PIN_MASK, 0xFFFF0F0F),
                                              read(0, PIN_MASK)], GROUP_MANUAL)]

    results = patterns(second, [mask_profiles(MASK_A, False), mask_profiles(every & ~MASK_A, True)])
    second.groups = [
        Group(READY_FRAME, 120, [read(0, PIN_MASK)] + shown(), GROUP_MANUAL),
        Group(results[0].hi + 1, results[0].hi + 120,
              shown() + [write(0, PIN_MASK, model.MASK32), read(0, PIN_MASK)] + shown(), GROUP_MANUAL),
        Group(760, 900, [read(0, PIN_MASK), read(0, 0x003), read(4, 0x002),
                         write(3, PIN_MASK, 0x0005A5A5), read(0, PIN_MASK)], GROUP_MANUAL),
        Group(results[1].hi + 1, results[1].hi + 150,
              shown() + [read(0, PIN_MASK), read(0, 0x001), read(3, 0x010), read(3, 0x014),
                         read(4, 0x014), read(4, 0x012), read(3, 0x024)], GROUP_MANUAL),
    ]
    return [first, between, second]


SCENARIOS = {
    "workload": (workload, "dense traffic, interval 400, read-back of the second interval"),
    "hazards": (hazards, "same-bin bursts, forwarding distances, slot windows, first swap"),
    "interval": (interval_and_hold, "holds, delayed passes, a hold in mid-clear, a restart after pass 1"),
    "estimator": (estimator, "closed-loop offsets, SCALE 16 and 8, stuck and sparse pins"),
    "loops": (loops, "loop codes, missing strobe edges, restarts, clock-pin step"),
    "ring": (ring, "register maps, errors and writes"),
    "core_reset": (core_reset, "traffic before and after a core reset"),
    "ring_reset": (ring_reset, "traffic and lane 3 reads around ring resets"),
    "saturation": (saturation, "counts, totals and kernel sums near 2^32 from a preload of every bank"),
    "mask": (mask, "pin mask over four result sets, written at and across the results, and both resets"),
    "kernel": (kernel, "kernel sums and a busy-bin threshold near single bits from a preload of every bank"),
    "sweep": (sweep, "transitions at every bin and equidistant pairs on every pin, event totals and empty words"),
}


def main(names):
    for name in names or SCENARIOS:
        build, notes = SCENARIOS[name]
        phases = build()
        results = write_case(name, phases, notes)
        for index, result in enumerate(results):
            spans = result["spans"]
            print(f"{name} phase {index}: swaps {[(s.lo, s.hi) for s in spans['swap']]} "
                  f"results {[(s.lo, s.hi) for s in spans['result']]} "
                  f"segments {len(result['segments'])} stimulus {result['stimulus_sum']:08x} "
                  f"loops {result['loop_sum']:08x}")


if __name__ == "__main__":
    main(sys.argv[1:])
