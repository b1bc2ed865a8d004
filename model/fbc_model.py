# =============================================================================
# fbc_model.py
# Sample-exact reference model of fbc_top
# =============================================================================

import re
from dataclasses import dataclass
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "fbc_pkg.sv"


def package_constants(path=PACKAGE):
    text = Path(path).read_text()
    pattern = r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;"
    return {name: int(value) for name, value in re.findall(pattern, text)}


CONSTANTS = package_constants()
TAPS = CONSTANTS["TAPS"]
BEAMS = CONSTANTS["BEAMS"]
EST_LEAD = CONSTANTS["EST_LEAD"]
DELAY_MIN = CONSTANTS["DELAY_MIN"]
DELAY_RESET = CONSTANTS["DELAY_RESET"]
SLOT_LEN_MIN = CONSTANTS["SLOT_LEN_MIN"]
GUARD_LEN_MIN = CONSTANTS["GUARD_LEN_MIN"]
LOAD_LEAD_MIN = CONSTANTS["LOAD_LEAD_MIN"]
FIRST_SWITCH = CONSTANTS["FIRST_SWITCH"]

STREAMS = 4
MACRO_WORDS = 512
SCHED_WORDS = 256

# Partition STATUS bits
RX_OVERRUN = 1 << 0
REF_OVERRUN = 1 << 1
BEAM_ERR = 1 << 2
SWITCH_ERR = 1 << 3
REF_LATE = 1 << 4

# Top STATUS bits
TOP_BEAM_ERR = 1 << 4
TIMER_RUN = 1 << 8


class CaseError(Exception):
    """A case relies on something that the design leaves undefined."""


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def sat12(value):
    return saturate(value, 12)


def sat16(value):
    return saturate(value, 16)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def estimate(coefficients, taps):
    acc_i = 0
    acc_q = 0
    for (c_i, c_q), (x_i, x_q) in zip(coefficients, taps):
        acc_i += c_i * x_i - c_q * x_q
        acc_q += c_i * x_q + c_q * x_i
    return round_shift(acc_i, 15), round_shift(acc_q, 15)


def lms_delta(error, reference, shift):
    e_i, e_q = error
    x_i, x_q = reference
    g_i = e_i * x_i + e_q * x_q
    g_q = e_q * x_i - e_i * x_q
    return round_shift(g_i, shift), round_shift(g_q, shift)


def gain(error, gain_value):
    return tuple(sat12(round_shift(part * gain_value, 12)) for part in error)


def pack_coefficient(c_i, c_q):
    return ((c_q & 0xFFFF) << 16) | (c_i & 0xFFFF)


def unpack_coefficient(word):
    return signed(word, 16), signed(word >> 16, 16)


# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

@dataclass
class Bank:
    taps: int
    coefficients: list = None
    loaded: bool = False
    direction: int = 0
    beam: int = 0

    def __post_init__(self):
        self.coefficients = [(0, 0)] * self.taps


@dataclass
class Estimate:
    value: tuple = (0, 0)
    tap: int = 0
    reference: tuple = (0, 0)
    bank: int = 0
    valid: bool = False


@dataclass
class Update:
    due: int
    bank: int
    tap: int
    delta: tuple
    sample: int


class Partition:
    # The update from err[j] is added at the tick of sample j + UPDATE_LAG.
    UPDATE_LAG = EST_LEAD

    def __init__(self, index, taps=TAPS):
        self.index = index
        self.taps = taps
        self.ctrl = 0x0C00
        self.delay = DELAY_RESET
        self.status = 0
        self.macros = [[None] * MACRO_WORDS, [None] * MACRO_WORDS]
        self.banks = [Bank(taps), Bank(taps)]
        self.active = 0
        self.count = 0
        self.base = 0
        self.last_error = (0, 0)
        self.reference = []
        self.store = {}
        self.pending = []
        self.update_log = []
        self.write_backs = []

    @property
    def adapt_enable(self):
        return bool(self.ctrl & 1)

    @property
    def mu_shift(self):
        return (self.ctrl >> 8) & 0x1F

    # Delay line
    def tap_value(self, index):
        if index < 0 or index < self.base:
            return (0, 0), False
        if index >= len(self.reference):
            self.status |= REF_LATE
            return (0, 0), False
        return self.reference[index], True

    # Bank updates
    def add_update(self, update):
        bank = self.banks[update.bank]
        c_i, c_q = bank.coefficients[update.tap]
        d_i, d_q = update.delta
        bank.coefficients[update.tap] = (sat16(c_i + d_i), sat16(c_q + d_q))
        self.update_log.append(update)

    def retire_updates(self, condition):
        remaining = []
        for update in self.pending:
            if condition(update):
                self.add_update(update)
            else:
                remaining.append(update)
        self.pending = remaining

    # Sample tick
    def tick(self, rx, guard):
        n = self.count
        self.retire_updates(lambda update: update.due <= n)

        # FIR for the sample three ahead
        m = n + EST_LEAD
        values = []
        all_valid = True
        for k in range(self.taps):
            value, valid = self.tap_value(m - self.delay - k)
            values.append(value)
            all_valid = all_valid and valid
        tap = m % self.taps
        self.store[m] = Estimate(
            value=estimate(self.banks[self.active].coefficients, values),
            tap=tap,
            reference=values[tap],
            bank=self.active,
            valid=all_valid,
        )

        # Canceller
        entry = self.store.pop(n, Estimate())
        error = (sat12(rx[0] - entry.value[0]), sat12(rx[1] - entry.value[1]))

        # LMS update
        if (self.adapt_enable and not guard and entry.valid
                and self.banks[self.active].loaded
                and entry.bank == self.active):
            delta = lms_delta(error, entry.reference, self.mu_shift)
            self.pending.append(Update(n + self.UPDATE_LAG, entry.bank, entry.tap, delta, n))

        self.count += 1
        self.last_error = error
        return error

    def reference_in(self, sample):
        self.reference.append(sample)

    # Swap control
    def load(self, direction, beam):
        standby = self.banks[1 - self.active]
        if beam >= BEAMS:
            self.status |= BEAM_ERR
            standby.loaded = False
            return
        if any(update.bank == 1 - self.active for update in self.pending):
            raise CaseError(f"partition {self.index}: load while the standby bank has updates in flight")
        macro = self.macros[direction]
        words = []
        for k in range(self.taps):
            word = macro[beam * self.taps + k]
            if word is None:
                raise CaseError(
                    f"partition {self.index}: preload reads unwritten "
                    f"{'UL' if direction else 'DL'} word {beam * self.taps + k}")
            words.append(unpack_coefficient(word))
        standby.coefficients = words
        standby.loaded = True
        standby.direction = direction
        standby.beam = beam

    def switch(self):
        standby = 1 - self.active
        if not self.banks[standby].loaded:
            self.status |= SWITCH_ERR
            return
        old = self.active
        self.active = standby
        self.retire_updates(lambda update: update.bank == old)
        bank = self.banks[old]
        if bank.loaded:
            macro = self.macros[bank.direction]
            for k, (c_i, c_q) in enumerate(bank.coefficients):
                macro[bank.beam * self.taps + k] = pack_coefficient(c_i, c_q)
            self.write_backs.append((self.count - 1, bank.direction, bank.beam, list(bank.coefficients)))

    # Configuration slave
    def write(self, address, data):
        if address == 0x000:
            self.ctrl = data & 0x1F01
        elif address == 0x001:
            self.delay = max(DELAY_MIN, data & 0x1FF)
            self.base = self.count
        elif address == 0x002:
            self.status &= ~(data & 0x1F)
        elif 0x800 <= address <= 0xBFF:
            self.macros[(address >> 9) & 1][address & 0x1FF] = data & 0xFFFFFFFF

    def read(self, address):
        if address == 0x000:
            return self.ctrl, 0xFFFFFFFF
        if address == 0x001:
            return self.delay, 0xFFFFFFFF
        if address == 0x002:
            return self.status, 0xFFFFFFFF
        if address == 0x003:
            active = self.banks[self.active]
            standby = self.banks[1 - self.active]
            value = (int(active.loaded) | active.direction << 1 | active.beam << 8
                     | int(standby.loaded) << 16 | standby.direction << 17 | standby.beam << 24)
            return value, 0xFFFFFFFF
        if address == 0x004:
            raise CaseError("SWAP_CYCLES depends on cycle timing, not on samples")
        if address == 0x005:
            return DELAY_MIN << 8 | self.taps, 0xFFFFFFFF
        if 0x800 <= address <= 0xBFF:
            word = self.macros[(address >> 9) & 1][address & 0x1FF]
            if word is None:
                raise CaseError(f"partition {self.index}: read of unwritten word 0x{address:03X}")
            return word, 0xFFFFFFFF
        return 0, 0xFFFFFFFF


# -----------------------------------------------------------------------------
# Slot and guard timer
# -----------------------------------------------------------------------------

@dataclass
class TimerStep:
    guard: bool = False
    direction: int = 0
    load: tuple = None
    switch: bool = False


class Timer:
    def __init__(self, top):
        self.top = top
        self.enabled = False
        self.waiting = False
        self.entry_zero = None
        self.slot = 0
        self.slots_started = 0
        self.position = 0
        self.current = (0, 0)
        self.upcoming = None
        self.guarded_slot = False
        self.upcoming_guard = False
        self.switch_position = None
        self.started = False

    def entry(self, index):
        word = self.top.schedule[index]
        if word is None:
            raise CaseError(f"timer reads unwritten schedule entry {index}")
        return word & 1, (word >> 8) & 0x3F

    def enable(self, on):
        if on and not self.enabled:
            self.entry_zero = self.entry(0)
            self.waiting = True
        if not on:
            self.waiting = False
            self.started = False
        self.enabled = on

    def start_slot(self, entry, guarded):
        self.current = entry
        self.guarded_slot = guarded
        self.upcoming = None
        self.upcoming_guard = False

    def step(self, frame):
        top = self.top
        step = TimerStep()
        if not self.enabled:
            return step

        if self.waiting:
            if not frame:
                step.guard = True
                return step
            self.waiting = False
            self.started = True
            self.slot = 0
            self.slots_started = 1
            self.position = 0
            self.start_slot(self.entry_zero, True)
            step.load = self.current
            self.switch_position = FIRST_SWITCH
            if self.current[1] >= BEAMS:
                top.status |= TOP_BEAM_ERR
        else:
            self.position += 1
            if self.position >= top.slot_length:
                if self.upcoming is None:
                    raise CaseError("slot ended before the next entry was read")
                self.position = 0
                self.slot = (self.slot + 1) % top.schedule_length
                self.slots_started += 1
                self.start_slot(self.upcoming, self.upcoming_guard)

        if self.position == top.slot_length - top.load_lead:
            self.upcoming = self.entry((self.slot + 1) % top.schedule_length)
            self.upcoming_guard = self.upcoming[0] != self.current[0]
            self.switch_position = None
            if self.upcoming != self.current:
                step.load = self.upcoming
                self.switch_position = top.slot_length - 4
                if self.upcoming[1] >= BEAMS:
                    top.status |= TOP_BEAM_ERR

        if self.position == self.switch_position:
            step.switch = True
            self.switch_position = None

        step.guard = self.guarded_slot and self.position < top.guard_length
        step.direction = self.current[0]
        return step


# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

class FbcTop:
    def __init__(self, taps=TAPS):
        self.taps = taps
        self.partitions = [Partition(p, taps) for p in range(STREAMS)]
        self.ctrl = 0
        self.status = 0
        self.slot_length_register = 30720
        self.guard_length_register = 1024
        self.load_lead_register = 64
        self.schedule_length_register = 20
        self.gains = [0x1000] * STREAMS
        self.schedule = [None] * SCHED_WORDS
        self.timer = Timer(self)
        self.count = 0
        self.steps = []

    # Timer settings as the timer uses them
    @property
    def slot_length(self):
        return max(SLOT_LEN_MIN, self.slot_length_register)

    @property
    def guard_length(self):
        return max(GUARD_LEN_MIN, self.guard_length_register)

    @property
    def load_lead(self):
        return max(LOAD_LEAD_MIN, self.load_lead_register)

    @property
    def schedule_length(self):
        value = self.schedule_length_register
        return SCHED_WORDS if value == 0 or value > SCHED_WORDS else value

    # Streams
    def sample(self, rx, frame=False, mask=0xF):
        if mask != 0xF:
            raise CaseError("the model drives all four streams together")
        step = self.timer.step(frame)
        self.steps.append(step)
        tx = []
        for partition, value, gain_value in zip(self.partitions, rx, self.gains):
            error = partition.tick(value, step.guard)
            out = (0, 0) if step.guard else gain(error, gain_value)
            partition.reference_in(out)
            tx.append(out)
        for partition in self.partitions:
            if step.load is not None:
                partition.load(*step.load)
            if step.switch:
                partition.switch()
        self.count += 1
        return tx, step.guard, step.direction

    # Register port
    def write(self, address, data):
        data &= 0xFFFFFFFF
        page = address >> 12
        local = address & 0xFFF
        if 1 <= page <= STREAMS:
            self.partitions[page - 1].write(local, data)
            return
        if page != 0:
            return
        if local == 0x001:
            self.ctrl = data & 1
            self.timer.enable(bool(data & 1))
        elif local == 0x002:
            self.status &= ~(data & 0x1F)
        elif local == 0x003:
            self.slot_length_register = data & 0xFFFF
        elif local == 0x004:
            self.guard_length_register = data & 0xFFFF
        elif local == 0x005:
            self.load_lead_register = data & 0xFF
        elif local == 0x006:
            self.schedule_length_register = data & 0x1FF
        elif 0x008 <= local <= 0x00B:
            self.gains[local - 0x008] = data & 0xFFFF
        elif 0x100 <= local <= 0x1FF:
            self.schedule[local - 0x100] = data & 0x3F01

    def read(self, address):
        """Expected value and compare mask of a register read."""
        page = address >> 12
        local = address & 0xFFF
        if 1 <= page <= STREAMS:
            return self.partitions[page - 1].read(local)
        if page != 0:
            return 0, 0xFFFFFFFF
        if local == 0x000:
            return 0xFBC10000 | self.taps, 0xFFFFFFFF
        if local == 0x001:
            return self.ctrl, 0xFFFFFFFF
        if local == 0x002:
            # TIMER_RUN is left out of the compare because its set point is not defined in samples.
            return self.status, 0xFFFFFFFF & ~TIMER_RUN
        if local == 0x003:
            return self.slot_length_register, 0xFFFFFFFF
        if local == 0x004:
            return self.guard_length_register, 0xFFFFFFFF
        if local == 0x005:
            return self.load_lead_register, 0xFFFFFFFF
        if local == 0x006:
            return self.schedule_length_register, 0xFFFFFFFF
        if local == 0x007:
            timer = self.timer
            if not timer.started:
                raise CaseError("TIMER_STATE is not defined before the first slot")
            direction, beam = timer.current
            return timer.slot & 0xFF | direction << 8 | beam << 16, 0xFFFFFFFF
        if 0x008 <= local <= 0x00B:
            return self.gains[local - 0x008], 0xFFFFFFFF
        if local == 0x010:
            return 0, 0xFFFFFFFF
        if 0x100 <= local <= 0x1FF:
            word = self.schedule[local - 0x100]
            if word is None:
                raise CaseError(f"read of unwritten schedule entry {local - 0x100}")
            return word, 0xFFFFFFFF
        return 0, 0xFFFFFFFF
