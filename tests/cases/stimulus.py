import dataclasses

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

QUIET = 0
RANDOM = 1
PERIODIC = 2
TIE = 3

ALTERNATE = 0
RISING = 1
FALLING = 2
RANDOM_POLARITY = 3

PIN_COUNT = 21
CLOCK_PIN = 20


def fmix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value


def draws(seed, pin, frame, position):
    first = fmix32(fmix32(seed ^ (pin << 27) ^ ((frame & 0xFFFFF) << 3) ^ position))
    return first, fmix32(first ^ 0x5BD1E995)


@dataclasses.dataclass
class Profile:
    kind: int = QUIET
    level: int = 0
    center: int = 32
    spread: int = 0
    density: int = 32  # random and tie: event when draw[4:0] < density; periodic: the period
    polarity: int = ALTERNATE
    glitch: int = 0  # sixteenths
    slot_edge: int = 0
    ordered: int = 0
    spike: int = 0  # every eighth sampled window goes to center - 20
    uniform: int = 0  # bins spread evenly over center - 2 * spread to center + 2 * spread
    wide_last: int = 0  # the last window of a frame takes a bin from 2 to 62
    flip: int = 0  # neighbouring windows take bins one bit apart

    def word(self):
        return (self.kind | (self.level << 2) | (self.center << 3) | (self.spread << 9)
                | (self.density << 13) | (self.polarity << 19) | (self.glitch << 21)
                | (self.slot_edge << 25) | (self.ordered << 26) | (self.spike << 27)
                | (self.uniform << 28) | (self.wide_last << 29) | (self.flip << 30))

    @classmethod
    def from_word(cls, word):
        return cls(kind=word & 3, level=(word >> 2) & 1, center=(word >> 3) & 63,
                   spread=(word >> 9) & 15, density=(word >> 13) & 63,
                   polarity=(word >> 19) & 3, glitch=(word >> 21) & 15,
                   slot_edge=(word >> 25) & 1, ordered=(word >> 26) & 1,
                   spike=(word >> 27) & 1, uniform=(word >> 28) & 1,
                   wide_last=(word >> 29) & 1, flip=(word >> 30) & 1)


def step_window(bin_, polarity):
    if polarity:
        return (MASK64 << bin_) & MASK64
    return (1 << bin_) - 1


def window(profile, seed, pin, frame, position):
    """The 64-sample window of one pin; frame is the segment's own frame count."""
    level_window = MASK64 if profile.level else 0
    if profile.kind == QUIET:
        return level_window
    first, second = draws(seed, pin, frame, position)
    if position == 0:
        if not profile.slot_edge:
            return level_window
        slot_bin = (profile.center + 8) & 63
        return step_window(slot_bin if slot_bin else 1, 1 if profile.polarity == FALLING else 0)
    sampled = 7 * frame + position - 1
    if profile.kind == PERIODIC:
        present = sampled % max(1, profile.density) == 0
    else:
        present = (first & 31) < profile.density
    if not present:
        return level_window
    width = profile.spread + 1
    if profile.ordered:
        low = sampled % width
        high = (sampled // width) % width
    else:
        low = ((first >> 5) & 255) % width
        high = ((first >> 13) & 255) % width
    if profile.polarity == ALTERNATE:
        polarity = sampled & 1
    elif profile.polarity == RISING:
        polarity = 1
    elif profile.polarity == FALLING:
        polarity = 0
    else:
        polarity = (first >> 21) & 1
    if profile.kind == TIE:
        distance = 1 + low
        pulse = ((1 << (2 * distance)) - 1) << (32 - distance)
        result = level_window ^ pulse
    else:
        bin_ = min(63, max(1, profile.center + low + high - profile.spread))
        if profile.uniform:
            bin_ = min(63, max(1, profile.center + ((first >> 5) & 255) % (4 * profile.spread + 1)
                               - 2 * profile.spread))
        # Bit frame % 6 of the bin is inverted in a pattern of period 2, 4 or 8 windows, so
        # that events one, two and three windows apart land on words one bit apart.
        if profile.flip and ((position - 1) >> ((frame // 6) % 3)) & 1:
            bin_ = (bin_ ^ (1 << (frame % 6))) or bin_
        if profile.wide_last and position == 7:
            bin_ = 2 + ((first >> 5) & 255) % 61
        if profile.spike and sampled % 8 == 0:
            bin_ = max(1, profile.center - 20)
        result = step_window(bin_, polarity)
    if (second & 15) < profile.glitch:
        start = (second >> 4) & 63
        length = 1 + ((second >> 10) & 3)
        result ^= (((1 << length) - 1) << start) & MASK64
    return result


@dataclasses.dataclass
class Segment:
    frame: int
    seed: int
    period: int
    profiles: list

    def local_frame(self, frame):
        local = frame - self.frame
        return local % self.period if self.period else local

    def windows(self, frame):
        local = self.local_frame(frame)
        return [[window(self.profiles[pin], self.seed, pin, local, position)
                 for pin in range(PIN_COUNT)] for position in range(8)]

    def words(self):
        return [self.frame, self.seed, self.period] + [profile.word() for profile in self.profiles]
