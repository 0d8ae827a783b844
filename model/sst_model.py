import dataclasses

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

BINS = 64
CENTRE = 32
FRAME = 8
LANES = 4
PINS = 5
DATA_PINS = 4
BUS_PINS = LANES * PINS
BANK_WORDS = 256
SET_WORDS = 128
PASS_FRAMES = 128
CLEAR_FRAMES = 128
KERNEL_TAPS_ALLOWED = (5, 7, 9, 11, 13, 15)
KERNEL_TAPS = 5  # set from the first synthesis count

PHASE_BITS = 22
PHASE_FRACTION = 12
PHASE_RESET = 512 * 4096
PROPORTIONAL_GAIN = 1280
INTEGRAL_GAIN = 24
INTEGRAL_LIMIT = 131071
LOCK_TOP = 63
CODE_RESET = 512

RING_ID = 5
ID_VALUE = 0x53535401
INTERVAL_MIN = 400
PIN_MASK_BITS = (1 << BUS_PINS) - 1

# RING MESSAGE FIELDS
KIND_READ = 0
KIND_WRITE = 1
STATUS_DONE = 0
STATUS_ERROR = 1
STATUS_BUSY = 2

# INTERVAL STATES
STATE_PASSES = 0
STATE_CLEAR = 1
STATE_WAITING = 2


# WINDOW ENCODER

def encode(window):
    """Return (bin, polarity) of the transition nearest bin 32, or None."""
    window &= MASK64
    changes = (window ^ (window << 1)) & (MASK64 ^ 1)
    if changes == 0:
        return None
    for distance in range(0, 32):
        for candidate in (CENTRE - distance, CENTRE + distance):
            if 1 <= candidate <= 63 and (changes >> candidate) & 1:
                return candidate, (window >> candidate) & 1
    return None


def decision(event):
    if event is None or event[0] == CENTRE:
        return 0
    return 1 if event[0] > CENTRE else -1


# STROBE LOOP AND CLOCK-PIN LOOP

class LoopFilter:

    def __init__(self):
        self.reset()

    def reset(self):
        self.phase = PHASE_RESET
        self.integral = 0
        self.lock_count = 0

    def step(self, event):
        step = decision(event)
        self.phase = (self.phase + PROPORTIONAL_GAIN * step + self.integral) % (1 << PHASE_BITS)
        integral = self.integral + INTEGRAL_GAIN * step
        self.integral = max(-INTEGRAL_LIMIT, min(INTEGRAL_LIMIT, integral))
        if event is not None:
            if abs(event[0] - CENTRE) <= 2:
                self.lock_count = min(LOCK_TOP, self.lock_count + 1)
            else:
                self.lock_count = 0

    @property
    def code(self):
        return self.phase >> PHASE_FRACTION

    @property
    def locked(self):
        return self.lock_count == LOCK_TOP


def correction(clock_code):
    return (clock_code - CODE_RESET) % 1024


def pin_code(base, offset, corr):
    return (base + offset + corr) % 1024


# STROBE EDGE

class EdgeTracker:
    """Edge of a lane's sampled cycles; known only after a strobe event was seen."""

    def __init__(self):
        self.edge = 0
        self.known = False

    def sample(self, strobe_event):
        if strobe_event is not None:
            self.edge = strobe_event[1]
            self.known = True
        else:
            self.edge ^= 1
        return self.edge


# ESTIMATOR

@dataclasses.dataclass
class PinResult:
    crossing: int
    hmax: int
    total: int
    busy: int
    width: int
    no_transitions: bool

    @property
    def register(self):
        return (int(self.no_transitions) << 12) | (self.width << 6) | self.crossing


def pin_histogram(words, frozen):
    """h[b] = fall + rise for one bank's frozen set."""
    return [words[frozen * SET_WORDS + bin_] + words[frozen * SET_WORDS + BINS + bin_]
            for bin_ in range(BINS)]


def smooth(h, taps):
    k = (taps - 1) // 2
    out = []
    for b in range(BINS):
        acc = 0
        for j in range(-k, k + 1):
            if 0 <= b + j < BINS:
                acc += (k + 1 - abs(j)) * h[b + j]
        out.append(acc)
    return out


def crossing_of(h, taps):
    s = smooth(h, taps)
    best = 0
    for b in range(1, BINS):
        if s[b] > s[best]:
            best = b
    return best


def estimate(h, taps, width_shift, min_events):
    hmax = max(h)
    total = min(sum(h), MASK32)
    busy = sum(1 for value in h if value > (hmax >> width_shift))
    width = 32 - busy if busy <= 32 else 0
    return PinResult(crossing=crossing_of(h, taps), hmax=hmax, total=total, busy=busy,
                     width=width, no_transitions=total < min_events)


def crossing_is_kernel_free(h):
    return len({crossing_of(h, taps) for taps in KERNEL_TAPS_ALLOWED}) == 1


def offset_delta(crossing, scale):
    return ((crossing - CENTRE) * scale + 8) // 16


def eye_passes(result, center_tol, min_width):
    return (not result.no_transitions and abs(result.crossing - CENTRE) <= center_tol
            and result.width >= min_width)


# RING MESSAGES

def header(destination, source, answer, kind_or_status, tag, station, register):
    return (((destination & 15) << 28) | ((source & 15) << 24) | (int(answer) << 23)
            | ((kind_or_status & 3) << 21) | ((tag & 31) << 16) | ((station & 15) << 12)
            | (register & 0xFFF))


def split_header(word):
    return {
        "destination": (word >> 28) & 15,
        "source": (word >> 24) & 15,
        "answer": (word >> 23) & 1,
        "kind": (word >> 21) & 3,
        "tag": (word >> 16) & 31,
        "station": (word >> 12) & 15,
        "register": word & 0xFFF,
    }


def answer_for(request_header, status, data):
    fields = split_header(request_header)
    head = header(fields["source"], RING_ID, 1, status, fields["tag"], fields["station"],
                  fields["register"])
    return head, data if status == STATUS_DONE and fields["kind"] == KIND_READ else 0


def internal_request(kind, lane, register, data):
    hops = lane + 1
    kind_code = 1 if kind == KIND_READ else 2
    return [(kind_code << 14) | (hops << 11), register & 0xFFF, (data >> 16) & 0xFFFF,
            data & 0xFFFF]


def internal_answer(status, data):
    return [(3 << 14) | (status << 12), 0, (data >> 16) & 0xFFFF, data & 0xFFFF]


# REGISTER MAPS

TOP_REGISTERS = {
    0x000: ("ID", "RO"),
    0x001: ("STATUS", "RO"),
    0x002: ("INTERVAL", "RW"),
    0x003: ("CENTER_TOL", "RW"),
    0x004: ("MIN_WIDTH", "RW"),
    0x005: ("PASS", "RO"),
    0x006: ("FAIL", "RO"),
    0x007: ("SWAPS", "RO"),
    0x008: ("CLOCK_CODE", "RO"),
    0x009: ("PIN_MASK", "RW"),
}

LANE_REGISTERS = {
    0x000: ("STATUS", "RO"),
    0x001: ("BASE", "RO"),
    0x002: ("SCALE", "RW"),
    0x003: ("MIN_EVENTS", "RW"),
    0x004: ("WIDTH_SHIFT", "RW"),
    0x005: ("KERNEL", "RO"),
}
for _pin in range(PINS):
    LANE_REGISTERS[0x010 + _pin] = ("RESULT", "RO")
    LANE_REGISTERS[0x020 + _pin] = ("EVENTS", "RO")
for _pin in range(DATA_PINS):
    LANE_REGISTERS[0x018 + _pin] = ("OFFSET", "RO")

FIELD_MASKS = {
    "ID": MASK32, "STATUS": 0x7F, "INTERVAL": 0xFFFF, "CENTER_TOL": 0x3F, "MIN_WIDTH": 0x3F,
    "PASS": 0xFFFFF, "FAIL": 0xFFFFF, "SWAPS": MASK32, "CLOCK_CODE": 0x3FF, "BASE": 0x3FF,
    "SCALE": 0xFF, "MIN_EVENTS": MASK32, "WIDTH_SHIFT": 0x7, "KERNEL": 0xF, "RESULT": 0x1FFF,
    "OFFSET": 0x3FF, "EVENTS": MASK32, "HIST": MASK32,
    "PIN_MASK": MASK32,  # bits 31..20 are checked to read 0
}


def register_name(station, register):
    """Name and access of a register, or None for an address that is answered with an error."""
    if station == 0:
        return TOP_REGISTERS.get(register)
    if 1 <= station <= LANES:
        if register >= 0x800:
            pin = (register - 0x800) >> 7
            return ("HIST", "RO") if pin < PINS else None
        return LANE_REGISTERS.get(register)
    return None


def hist_register(pin, edge, bin_):
    return 0x800 + 128 * pin + 64 * edge + bin_


# INTERVAL SEQUENCE TIMING

@dataclasses.dataclass
class Span:
    lo: int
    hi: int

    def __contains__(self, frame):
        return self.lo <= frame <= self.hi


EARLIEST = {"passes_seen": 1, "clear_done": CLEAR_FRAMES, "result": 1}
LATEST = {"passes_seen": 2, "clear_done": CLEAR_FRAMES + 2, "result": 2}


def interval_timing(frames, ready_frame, run, hold, interval, pass_delay, latency):
    """Frames of the swaps, clear starts and results of one core-reset phase.

    run(f), hold(f) and interval(f) give the controls and the INTERVAL register at the
    slot of frame f, and pass_delay(k) the frames by which ring reads delay the passes
    after swap k.
    """
    state = STATE_WAITING
    counted = 0
    passes_seen = None
    clear_done = None
    out = {"swap": [], "clear": [], "result": [], "pass1": [], "state": []}
    for f in range(frames):
        if state == STATE_PASSES and f >= passes_seen and not hold(f):
            out["clear"].append(f)
            state = STATE_CLEAR
            clear_done = f + latency["clear_done"]
        if state == STATE_CLEAR and f >= clear_done:
            state = STATE_WAITING
        if state == STATE_WAITING and counted >= interval(f):
            delay = pass_delay(len(out["swap"]))
            out["swap"].append(f)
            counted = 0
            state = STATE_PASSES
            last_read = f + 2 * PASS_FRAMES + delay
            out["pass1"].append(f + PASS_FRAMES + delay)
            passes_seen = last_read + latency["passes_seen"]
            out["result"].append(last_read + latency["result"])
        if run(f) and f >= ready_frame:
            counted += 1
        out["state"].append(state)
    return out


def timing_spans(frames, ready_frame, run, hold, interval, pass_delay):
    early = interval_timing(frames, ready_frame, run, hold, interval,
                            lambda k: pass_delay(k)[0], EARLIEST)
    late = interval_timing(frames, ready_frame, run, hold, interval,
                           lambda k: pass_delay(k)[1], LATEST)
    spans = {}
    for key in ("swap", "clear", "result", "pass1"):
        count = min(len(early[key]), len(late[key]))
        spans[key] = [Span(early[key][k], late[key][k]) for k in range(count)]
    spans["state"] = list(zip(early["state"], late["state"]))
    return spans


# BLOCK

class Lane:

    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(PINS)]  # as the init clear leaves them
        self.edge = EdgeTracker()
        self.loop = LoopFilter()
        self.scale = 16
        self.min_events = 64
        self.width_shift = 3
        self.in_force = [0] * DATA_PINS
        self.counted = [0] * DATA_PINS
        self.pending = [0] * DATA_PINS
        self.results = None
        self.events = [0] * PINS


class Block:
    """One core-reset phase, frame by frame, from the first fe_slot after the reset.

    Swap, clear and result frames come as spans from the timing model. Frames whose set
    is not decided must hold no counted event, and the model refuses them.
    """

    def __init__(self, spans, ready_frame=32, kernel_taps=KERNEL_TAPS, kernel_exempt=()):
        self.spans = spans
        self.kernel_exempt = set(kernel_exempt)
        self.ready_frame = ready_frame
        self.kernel_taps = kernel_taps
        self.lanes = [Lane() for _ in range(LANES)]
        self.clock_loop = LoopFilter()
        self.interval = INTERVAL_MIN
        self.center_tol = 4
        self.min_width = 8
        self.pin_mask = 0  # a ring reset alone keeps it
        self.accumulating = 0
        self.swap_count = 0
        self.pass_fail = (0, 0)
        self.result_valid = 0
        self.readable = 0
        self.frozen_results = []
        self.offset_epochs = []
        self.loop_trace = []
        self.frame_number = -1
        self.kernel_warnings = []

    # SWAP, PASSES AND CLEAR
    def _swap(self, k):
        frozen = self.accumulating
        self.accumulating = 1 - frozen
        self.swap_count += 1
        for lane in self.lanes:
            lane.counted = list(lane.in_force)
            lane.in_force = list(lane.pending)
        self.offset_epochs.append((self.spans["swap"][k], self.offsets()))
        results = []
        for lane_index, lane in enumerate(self.lanes):
            lane_results = []
            for pin in range(PINS):
                h = pin_histogram(lane.banks[pin], frozen)
                result = estimate(h, self.kernel_taps, lane.width_shift, lane.min_events)
                if (not result.no_transitions and (lane_index, pin) not in self.kernel_exempt
                        and not crossing_is_kernel_free(h)):
                    self.kernel_warnings.append((k, lane_index, pin))
                lane_results.append(result)
            results.append(lane_results)
        self.frozen_results.append({"set": frozen, "results": results, "pending_done": False,
                                    "results_done": False, "cleared": False})

    def _pass1_end(self, k):
        entry = self.frozen_results[k]
        for lane_index, lane in enumerate(self.lanes):
            # the event minimum is compared once, at the end of pass 1
            for pin in range(PINS):
                result = entry["results"][lane_index][pin]
                entry["results"][lane_index][pin] = dataclasses.replace(
                    result, no_transitions=result.total < lane.min_events)
            for pin in range(DATA_PINS):
                result = entry["results"][lane_index][pin]
                if result.no_transitions:
                    lane.pending[pin] = lane.in_force[pin]
                else:
                    delta = offset_delta(result.crossing, lane.scale)
                    lane.pending[pin] = (lane.counted[pin] + delta) % 1024
            lane.events = [entry["results"][lane_index][pin].total for pin in range(PINS)]
        entry["pending_done"] = True

    def _results(self, k):
        entry = self.frozen_results[k]
        passed = 0
        failed = 0
        for lane_index, lane in enumerate(self.lanes):
            lane.results = entry["results"][lane_index]
            for pin in range(PINS):
                bit = 1 << (PINS * lane_index + pin)
                if eye_passes(lane.results[pin], self.center_tol, self.min_width):
                    passed |= bit
                else:
                    failed |= bit
        entry["raw_pass_fail"] = (passed, failed)

        # masked pins read as passing, with the mask in force when the results load
        passed |= self.pin_mask
        failed &= ~self.pin_mask
        self.pass_fail = (passed, failed)
        entry["pass_fail"] = self.pass_fail
        entry["results_done"] = True

    def _clear(self, k):
        frozen = self.frozen_results[k]["set"]
        for lane in self.lanes:
            for bank in lane.banks:
                bank[frozen * SET_WORDS:(frozen + 1) * SET_WORDS] = [0] * SET_WORDS
        self.frozen_results[k]["cleared"] = True

    def undecided(self, frame):
        return any(span.lo <= frame < span.hi for span in self.spans["swap"])

    def restart(self, frame):
        # The lane takes the pending offsets about 26 cycles after the last read of pass 1,
        # once the kernel has flushed. A restart up to three frames after that read can come
        # before or after them, so those frames are refused as well.
        for k, span in enumerate(self.spans["pass1"]):
            if span.lo - 1 <= frame <= span.hi + 3:
                raise ValueError(f"restart in frame {frame} meets the end of pass 1")
        for lane in self.lanes:
            lane.in_force = [0] * DATA_PINS
            lane.counted = [0] * DATA_PINS
            lane.pending = [0] * DATA_PINS
            lane.loop.reset()
        self.clock_loop.reset()
        self.offset_epochs.append((Span(frame, frame), self.offsets()))

    def preload(self, image):
        """Every bank starts from the image that the SRAM model writes after the init clear."""
        if len(image) != BANK_WORDS:
            raise ValueError(f"a preload image has {BANK_WORDS} words, not {len(image)}")
        for lane in self.lanes:
            for bank in lane.banks:
                bank[:] = [word & MASK32 for word in image]

    def offsets(self):
        return [list(lane.in_force) for lane in self.lanes]

    def slot(self, frame):
        """State changes that are certain by the slot of this frame."""
        self.frame_number = frame
        for k, span in enumerate(self.spans["swap"]):
            if frame == span.hi:
                self._swap(k)
        for k, span in enumerate(self.spans["pass1"]):
            if frame == span.hi + 1 and k < len(self.frozen_results):
                self._pass1_end(k)
        for k, span in enumerate(self.spans["result"]):
            if frame == span.hi + 1 and k < len(self.frozen_results):
                self._results(k)
        for k, span in enumerate(self.spans["clear"]):
            if frame == span.hi + CLEAR_FRAMES + 1 and k < len(self.frozen_results):
                self._clear(k)
        self.readable = int(any(s.hi + 1 <= frame and (k >= len(self.spans["clear"])
                                                       or frame < self.spans["clear"][k].lo)
                                for k, s in enumerate(self.spans["swap"])))
        self.result_valid = int(any(r.hi + 1 <= frame and (k + 1 >= len(self.spans["swap"])
                                                           or frame < self.spans["swap"][k + 1].lo)
                                    for k, r in enumerate(self.spans["result"])))

    # WINDOWS
    def windows(self, frame, run, windows):
        """Windows of one frame, windows[position][pin], position 0 being the slot window."""
        ready = frame >= self.ready_frame
        undecided = self.undecided(frame)
        for position in range(FRAME):
            events = [encode(windows[position][pin]) for pin in range(BUS_PINS + 1)]
            if position == 0 or not ready:
                if not ready and frame >= self.ready_frame - 8 and any(events):
                    raise ValueError(f"event close to the ready time, frame {frame}")
                events = [None] * (BUS_PINS + 1)
            for lane_index, lane in enumerate(self.lanes):
                strobe = events[PINS * lane_index + 4]
                if position != 0 and ready:
                    edge = lane.edge.sample(strobe)
                    for pin in range(PINS):
                        event = events[PINS * lane_index + pin]
                        if event is None or not run:
                            continue
                        if undecided:
                            raise ValueError(f"counted event in frame {frame}, whose set is not decided")
                        if not lane.edge.known:
                            raise ValueError(f"data event before the first strobe event, frame {frame}")
                        word = self.accumulating * SET_WORDS + edge * BINS + event[0]
                        bank = lane.banks[pin]
                        bank[word] = min(MASK32, bank[word] + 1)
                lane.loop.step(strobe)
            self.clock_loop.step(events[BUS_PINS])
            self.loop_trace.append(([lane.loop.phase for lane in self.lanes], self.clock_loop.phase,
                                    [lane.loop.locked for lane in self.lanes], self.clock_loop.locked))

    # REGISTERS
    def write_register(self, station, register, value):
        entry = register_name(station, register)
        if entry is None or entry[1] != "RW":
            return STATUS_ERROR
        name = entry[0]
        if station == 0:
            if name == "INTERVAL":
                self.interval = max(INTERVAL_MIN, value & 0xFFFF)
            elif name == "CENTER_TOL":
                self.center_tol = value & 0x3F
            elif name == "MIN_WIDTH":
                self.min_width = value & 0x3F
            else:
                self.pin_mask = value & PIN_MASK_BITS
            return STATUS_DONE
        lane = self.lanes[station - 1]
        if name == "SCALE":
            lane.scale = value & 0xFF
        elif name == "MIN_EVENTS":
            lane.min_events = value & MASK32
        else:
            lane.width_shift = value & 7
        return STATUS_DONE

    def read_register(self, station, register, state=None):
        """(status, value, mask); the mask leaves out bits that the bench checks at the ports."""
        entry = register_name(station, register)
        if entry is None:
            return STATUS_ERROR, 0, 0
        name = entry[0]
        mask = FIELD_MASKS[name]
        if station == 0:
            values = {"ID": ID_VALUE, "INTERVAL": self.interval, "CENTER_TOL": self.center_tol,
                      "MIN_WIDTH": self.min_width, "PASS": self.pass_fail[0],
                      "FAIL": self.pass_fail[1], "SWAPS": self.swap_count,
                      "PIN_MASK": self.pin_mask}
            if name == "STATUS":
                value = 1 | (self.readable << 2) | (self.result_valid << 3) | ((state or 0) << 5)
                return STATUS_DONE, value, 0x0D | (0x60 if state is not None else 0)
            if name == "CLOCK_CODE":
                return STATUS_DONE, 0, 0
            return STATUS_DONE, values[name] & mask, mask
        lane = self.lanes[station - 1]
        if name == "HIST":
            offset = register - 0x800
            word = (1 - self.accumulating) * SET_WORDS + (offset & 127)
            return STATUS_DONE, lane.banks[offset >> 7][word], mask
        pin = register & 7
        if name == "RESULT":
            if lane.results is None:
                return STATUS_DONE, 0, mask
            result = lane.results[pin]
            return STATUS_DONE, result.register, (1 << 12) if result.no_transitions else mask
        if name == "EVENTS":
            return STATUS_DONE, lane.events[pin], mask
        if name == "OFFSET":
            return STATUS_DONE, lane.in_force[pin], mask
        values = {"SCALE": lane.scale, "MIN_EVENTS": lane.min_events,
                  "WIDTH_SHIFT": lane.width_shift, "KERNEL": self.kernel_taps}
        if name == "STATUS":
            value = 1 | (self.readable << 2) | ((1 - self.accumulating) << 5)
            return STATUS_DONE, value, 0x25
        if name == "BASE":
            return STATUS_DONE, 0, 0
        return STATUS_DONE, values[name] & mask, mask
