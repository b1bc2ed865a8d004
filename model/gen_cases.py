#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Generator of the testbench cases in tests/cases
# =============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fbc_model as fm

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

OP_SAMPLE = 1
OP_WRITE = 2
OP_READ = 3
OP_IDLE = 4
OP_MARK = 5
OP_END = 15

# Cycle costs for the budget
REGISTER_CYCLES = 60
IDLE_DRAIN_CYCLES = 10

DOWNLINK = 0
UPLINK = 1

# Top register addresses
T_CTRL = 0x0001
T_STATUS = 0x0002
T_SLOT_LEN = 0x0003
T_GUARD_LEN = 0x0004
T_LOAD_LEAD = 0x0005
T_SCHED_LEN = 0x0006
T_TIMER_STATE = 0x0007
T_GAIN0 = 0x0008
T_SCHED = 0x0100

# Partition register offsets
P_CTRL = 0x000
P_DELAY = 0x001
P_STATUS = 0x002
P_BANKS = 0x003
P_INFO = 0x005
P_WINDOW = (0x800, 0xA00)


def partition_address(partition, offset):
    return (partition + 1) << 12 | offset


def coefficient_address(partition, direction, word):
    return partition_address(partition, P_WINDOW[direction] + word)


def pack_streams(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFFF) << (12 * k)
    return word


# -----------------------------------------------------------------------------
# Leakage channel
# -----------------------------------------------------------------------------

def random_channel(random, taps, scale):
    """Complex Q15 taps with a decaying profile and random phase."""
    magnitude = scale * 0.7 ** np.arange(taps) * random.uniform(0.5, 1.0, taps)
    phase = random.uniform(0.0, 2.0 * np.pi, taps)
    return [(int(round(m * np.cos(a) * 32768)), int(round(m * np.sin(a) * 32768)))
            for m, a in zip(magnitude, phase)]


def near_set(random, channel, spread):
    """A starting set near the channel, so that write-backs show adaptation."""
    return [(fm.sat16(c_i + int(random.integers(-spread, spread + 1))),
             fm.sat16(c_q + int(random.integers(-spread, spread + 1))))
            for c_i, c_q in channel]


def leak(channel, history, n, loop_delay):
    acc_i = 0
    acc_q = 0
    for j, (h_i, h_q) in enumerate(channel):
        index = n - loop_delay - j
        if index < 0:
            break
        x_i, x_q = history[index]
        acc_i += h_i * x_i - h_q * x_q
        acc_q += h_i * x_q + h_q * x_i
    return fm.round_shift(acc_i, 15), fm.round_shift(acc_q, 15)


# -----------------------------------------------------------------------------
# Case builder
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.random = np.random.default_rng(seed)
        self.seed = seed
        self.model = fm.FbcTop()
        self.taps = self.model.taps
        self.program = []
        self.expected = []
        self.settings = []
        self.cycles = 0
        self.transfers = 0
        self.channels = {}
        self.loop_delay = [fm.DELAY_RESET] * fm.STREAMS
        self.sigma = 100
        self.history = [[] for _ in range(fm.STREAMS)]
        self.leak_power = []
        self.residual_power = []

    # Program lines
    def write(self, address, data):
        self.model.write(address, data)
        self.program.append(OP_WRITE << 124 | address << 96 | data & 0xFFFFFFFF)
        self.cycles += REGISTER_CYCLES
        self.transfers += 1

    def read(self, address):
        value, mask = self.model.read(address)
        self.program.append(OP_READ << 124 | address << 96 | (value & mask) << 32 | mask)
        self.cycles += REGISTER_CYCLES
        self.transfers += 1

    def idle(self, cycles):
        self.program.append(OP_IDLE << 124 | cycles)
        self.cycles += cycles + IDLE_DRAIN_CYCLES

    def mark(self, tag):
        self.program.append(OP_MARK << 124 | tag)

    def sample(self, rx, frame=False, gap=1):
        tx, guard, direction = self.model.sample(rx, frame)
        rx_i = pack_streams(value[0] for value in rx)
        rx_q = pack_streams(value[1] for value in rx)
        self.program.append(OP_SAMPLE << 124 | gap << 112 | int(frame) << 100 | 0xF << 96
                            | rx_q << 48 | rx_i)
        tx_i = pack_streams(value[0] for value in tx)
        tx_q = pack_streams(value[1] for value in tx)
        self.expected.append(0xF << 98 | int(guard) << 97 | direction << 96 | tx_q << 48 | tx_i)
        self.cycles += gap + 1
        for stream in range(fm.STREAMS):
            self.history[stream].append(tx[stream])
        return tx, guard, direction

    # Stimulus
    def channel(self, stream, direction, beam):
        key = (stream, direction, beam)
        if key not in self.channels:
            self.channels[key] = random_channel(self.random, self.taps, 0.2)
        return self.channels[key]

    def air(self, frame=False, gap=1):
        """One sample on every stream through the leakage of the slot in force."""
        n = self.model.count
        direction, beam = self.model.timer.current
        rx = []
        leak_power = 0
        desired = []
        for stream in range(fm.STREAMS):
            channel = self.channel(stream, direction, beam)
            leak_i, leak_q = leak(channel, self.history[stream], n, self.loop_delay[stream])
            s_i, s_q = (int(v) for v in np.clip(np.rint(self.random.normal(0, self.sigma, 2)), -2047, 2047))
            rx.append((fm.sat12(s_i + leak_i), fm.sat12(s_q + leak_q)))
            desired.append((s_i, s_q))
            leak_power += leak_i * leak_i + leak_q * leak_q
        tx, guard, _ = self.sample(rx, frame, gap)
        if not guard:
            error_power = 0
            for stream in range(fm.STREAMS):
                last = self.model.partitions[stream].last_error
                error_power += (last[0] - desired[stream][0]) ** 2 + (last[1] - desired[stream][1]) ** 2
            self.leak_power.append(leak_power)
            self.residual_power.append(error_power)
        return tx

    def run(self, count, gap=1):
        for _ in range(count):
            self.air(gap=gap if not callable(gap) else gap())

    def run_until(self, slot, position):
        """Play up to and including the given sample of the given slot since the frame mark."""
        timer = self.model.timer
        while not (timer.started and timer.slots_started == slot + 1 and timer.position == position):
            self.air()

    # Setup
    def setting(self, text):
        self.settings.append(text)

    def timer_setup(self, slot_length, guard_length, load_lead, schedule):
        for index, (direction, beam) in enumerate(schedule):
            self.write(T_SCHED + index, beam << 8 | direction)
        self.write(T_SLOT_LEN, slot_length)
        self.write(T_GUARD_LEN, guard_length)
        self.write(T_LOAD_LEAD, load_lead)
        self.write(T_SCHED_LEN, len(schedule))
        entries = ", ".join(f"{'UL' if d else 'DL'}{b}" for d, b in schedule)
        self.setting(f"SLOT_LEN {slot_length}, GUARD_LEN {guard_length}, LOAD_LEAD {load_lead}")
        self.setting(f"schedule ({len(schedule)} entries): {entries}")

    def partition_setup(self, delay, mu_shift, adapt=True, gain=0x1000):
        for p in range(fm.STREAMS):
            self.write(partition_address(p, P_DELAY), delay)
            self.write(partition_address(p, P_CTRL), mu_shift << 8 | int(adapt))
            self.write(T_GAIN0 + p, gain)
            self.loop_delay[p] = max(fm.DELAY_MIN, delay)
        self.setting(f"DELAY {delay} (loop delay of the leakage {max(fm.DELAY_MIN, delay)}), "
                     f"ADAPT_EN {int(adapt)}, MU_SHIFT {mu_shift}, GAIN 0x{gain:04X}")

    def write_set(self, direction, beam, spread=1500):
        for p in range(fm.STREAMS):
            channel = self.channel(p, direction, beam)
            for k, (c_i, c_q) in enumerate(near_set(self.random, channel, spread)):
                self.write(coefficient_address(p, direction, beam * self.taps + k),
                           fm.pack_coefficient(c_i, c_q))

    def write_words(self, direction, first, count):
        for p in range(fm.STREAMS):
            for word in range(first, first + count):
                self.write(coefficient_address(p, direction, word),
                           int(self.random.integers(0, 1 << 32)))

    def read_set(self, direction, beam):
        self.read_words(direction, beam * self.taps, self.taps)

    def read_words(self, direction, first, count):
        for p in range(fm.STREAMS):
            for word in range(first, first + count):
                self.read(coefficient_address(p, direction, word))

    def read_partitions(self, *offsets):
        for p in range(fm.STREAMS):
            for offset in offsets:
                self.read(partition_address(p, offset))

    def start(self, waiting=6):
        """Enable the timer, send a few samples before the frame mark, then the frame."""
        self.write(T_CTRL, 1)
        for _ in range(waiting):
            self.air()
        self.air(frame=True)

    # Output
    def files(self):
        self.program.append(OP_END << 124)
        samples = len(self.expected)
        text = [f"{self.name}: {self.summary}", ""]
        text += self.settings
        text += [
            "",
            f"TAPS {self.taps}, seed {self.seed}, {samples} samples, {self.transfers} register transfers,",
            f"about {self.cycles} core cycles.",
        ]
        if self.leak_power:
            tail = max(1, len(self.leak_power) // 4)
            leak_power = sum(self.leak_power[-tail:])
            residual = sum(self.residual_power[-tail:])
            if leak_power and residual:
                ratio = 10 * np.log10(residual / leak_power)
                text.append(f"Leakage left after the canceller over the last {tail} unguarded samples: "
                            f"{ratio:.1f} dB.")
        text += ["", "Generated by model/gen_cases.py from the TAPS of rtl/fbc_pkg.sv. Do not edit."]
        return {
            "prog.hex": "".join(f"{word:032X}\n" for word in self.program),
            "tx.hex": "".join(f"{word:026X}\n" for word in self.expected),
            "case.txt": "\n".join(text) + "\n",
        }

    def write_zero_set(self, direction, beam):
        for p in range(fm.STREAMS):
            for k in range(self.taps):
                self.write(coefficient_address(p, direction, beam * self.taps + k), 0)


def slot_names(schedule):
    return [f"{'UL' if direction else 'DL'}{beam}" for direction, beam in schedule]


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def workload():
    case = Case("workload", 11, "sustained full-rate traffic on all four streams with adaptation")
    case.sigma = 80
    case.write_zero_set(DOWNLINK, 2)
    case.timer_setup(30720, 64, 64, [(DOWNLINK, 2)])
    case.partition_setup(delay=40, mu_shift=9, gain=0x2000)
    case.setting("DL2 starts from a zero set. Every sample has a gap of 1 (a strobe every second cycle).")
    case.setting("MARK 1 and MARK 2 bound a steady window of 4,500 samples, 6,000 samples after the frame.")
    case.start()
    case.run(6000)
    case.mark(1)
    case.run(4500)
    case.mark(2)
    case.run(200)
    case.idle(32)
    case.read_partitions(P_STATUS, P_BANKS)
    case.read(T_STATUS)
    return case


def tdd():
    schedule = [(DOWNLINK, 3), (DOWNLINK, 7), (DOWNLINK, 12), (UPLINK, 3), (DOWNLINK, 7)]
    case = Case("tdd", 12, "per-slot beam changes within a direction and across directions")
    for direction, beam in sorted(set(schedule)):
        case.write_set(direction, beam)
    case.timer_setup(512, 48, 32, schedule)
    case.partition_setup(delay=24, mu_shift=8, gain=0x1400)
    case.setting("Six slots are played, so DL3 is preloaded again after its own write-back, "
                 "and DL7 after UL3.")
    case.setting("At the end every word of every set is read back after a pause.")
    case.start()
    case.run_until(5, 200)
    case.idle(64)
    for direction, beam in sorted(set(schedule)):
        case.read_set(direction, beam)
    case.read_partitions(P_STATUS, P_BANKS)
    case.read(T_STATUS)
    case.read(T_TIMER_STATE)
    for index in range(len(schedule)):
        case.read(T_SCHED + index)
    return case


def first_swap():
    schedule = [(DOWNLINK, 5), (DOWNLINK, 0)]
    case = Case("first_swap", 13, "the never-loaded reset bank is not written back at the first swap")
    case.write_set(DOWNLINK, 0)
    case.write_set(DOWNLINK, 5)
    case.timer_setup(512, 10, 4, schedule)
    case.partition_setup(delay=16, mu_shift=8)
    case.setting("GUARD_LEN 10 and LOAD_LEAD 4 are used as 24 and 16.")
    case.setting("DL0 is read back before its own slot, which must show the set as written.")
    case.start(waiting=4)
    case.run(200)
    case.idle(64)
    case.read_set(DOWNLINK, 0)
    case.read_partitions(P_BANKS, P_STATUS)
    case.read(T_GUARD_LEN)
    case.read(T_LOAD_LEAD)
    case.run_until(1, 100)
    case.idle(64)
    case.read_set(DOWNLINK, 0)
    case.read_set(DOWNLINK, 5)
    case.read_partitions(P_BANKS, P_STATUS)
    return case


def guard_fill():
    schedule = [(DOWNLINK, 1), (UPLINK, 1)]
    case = Case("guard_fill", 14, "the delay line refills with muted zeros after a long guard")
    case.write_set(DOWNLINK, 1)
    case.write_set(UPLINK, 1)
    case.timer_setup(1024, 600, 64, schedule)
    case.partition_setup(delay=100, mu_shift=8)
    case.setting("The uplink slot starts with a guard of 600 samples, and the play goes on "
                 "for D + TAPS + 100 samples after it.")
    case.start()
    case.run_until(1, 600 + 100 + case.taps + 100)
    case.idle(64)
    case.read_set(DOWNLINK, 1)
    case.read_set(UPLINK, 1)
    case.read_partitions(P_STATUS, P_BANKS)
    return case


def cadence():
    schedule = [(DOWNLINK, 2), (DOWNLINK, 9), (UPLINK, 2)]
    case = Case("cadence", 15, "random sample spacing and pauses around the swap points")
    for direction, beam in schedule:
        case.write_set(direction, beam)
    case.timer_setup(512, 32, 40, schedule)
    case.partition_setup(delay=30, mu_shift=8)
    case.setting("Every sample has a random gap of 1 to 5 idle cycles.")
    case.setting("Pauses fall after the load sample, after the switch sample and inside the "
                 "three samples that follow it.")
    case.setting("GAIN2 changes and ADAPT_EN of partition 3 is off for a while, between samples.")
    gap = lambda: int(case.random.integers(1, 6))
    case.start()
    for slot in range(3):
        load_position = 512 - 40
        switch_position = 512 - 4
        case.run_until(slot, load_position)
        case.idle(int(case.random.integers(5, 40)))
        case.run(switch_position - load_position - 1, gap)
        case.run(1, gap)
        case.idle(int(case.random.integers(5, 40)))
        case.run(2, gap)
        case.idle(int(case.random.integers(5, 40)))
        case.run(3, gap)
        if slot == 0:
            case.idle(16)
            case.write(T_GAIN0 + 2, 0x0E00)
            case.write(partition_address(3, P_CTRL), 8 << 8)
            case.run(150, gap)
            case.idle(16)
            case.write(partition_address(3, P_CTRL), 8 << 8 | 1)
    case.run(100, gap)
    case.idle(64)
    for direction, beam in schedule:
        case.read_set(direction, beam)
    case.read_partitions(P_STATUS, P_BANKS, P_CTRL)
    case.read(T_GAIN0 + 2)
    return case


def beam():
    schedule = [(DOWNLINK, 3), (DOWNLINK, 48), (DOWNLINK, 7), (UPLINK, 50), (DOWNLINK, 7)]
    case = Case("beam", 16, "schedule entries with beams of 48 and above")
    case.write_set(DOWNLINK, 3)
    case.write_set(DOWNLINK, 7)
    case.write_words(DOWNLINK, 48 * case.taps, case.taps)
    case.write_words(UPLINK, 50 * case.taps, case.taps)
    case.timer_setup(512, 40, 48, schedule)
    case.partition_setup(delay=20, mu_shift=8)
    case.setting("The SRAM words at beam x TAPS for beams 48 (DL) and 50 (UL) hold random data, "
                 "which must never be loaded or overwritten.")
    case.setting("The sticky flags are read, cleared by writing 1 and read again.")
    case.start()
    case.run_until(4, 100)
    case.idle(64)
    case.read_set(DOWNLINK, 3)
    case.read_set(DOWNLINK, 7)
    case.read_words(DOWNLINK, 48 * case.taps, case.taps)
    case.read_words(UPLINK, 50 * case.taps, case.taps)
    case.read_partitions(P_STATUS, P_BANKS)
    case.read(T_STATUS)
    case.write(T_STATUS, 0x10)
    for p in range(fm.STREAMS):
        case.write(partition_address(p, P_STATUS), 0x1F)
    case.read_partitions(P_STATUS)
    case.read(T_STATUS)
    return case


def after_reset():
    schedule = [(DOWNLINK, 4), (UPLINK, 4)]
    case = Case("after_reset", 17, "short traffic with one swap, played after a reset in mid-traffic")
    for index, (direction, beam_index) in enumerate(schedule):
        case.write(T_SCHED + index, beam_index << 8 | direction)
    case.write_set(DOWNLINK, 4)
    case.write_set(UPLINK, 4)
    case.setting("The schedule and both sets are written first, because SRAM contents "
                 "survive the reset but are undefined.")
    case.setting("The reset values of the registers are read before they are set.")
    for address in (0x0000, T_CTRL, T_STATUS, T_SLOT_LEN, T_GUARD_LEN, T_LOAD_LEAD, T_SCHED_LEN,
                    T_GAIN0, T_GAIN0 + 1, T_GAIN0 + 2, T_GAIN0 + 3, 0x0010):
        case.read(address)
    case.read_partitions(P_CTRL, P_DELAY, P_STATUS, P_BANKS, P_INFO)
    case.timer_setup(512, 32, 64, schedule)
    case.partition_setup(delay=12, mu_shift=8)
    case.start(waiting=2)
    case.run(800)
    case.idle(64)
    case.read_set(DOWNLINK, 4)
    case.read_partitions(P_STATUS, P_BANKS)
    return case


def delay_change():
    schedule = [(DOWNLINK, 1)]
    case = Case("delay_change", 18, "DELAY writes between samples refill the tap line from the base")
    case.write_set(DOWNLINK, 1)
    case.timer_setup(1024, 32, 64, schedule)
    case.partition_setup(delay=20, mu_shift=8)
    case.setting("After 700 samples DELAY is written to 48 (partition 2 to 5, used as 9), "
                 "and after 400 more partition 0 is written to 20 again.")
    case.setting("The leakage keeps its loop delay of 20.")
    case.start()
    case.run(700)
    case.idle(32)
    for p in range(fm.STREAMS):
        case.write(partition_address(p, P_DELAY), 5 if p == 2 else 48)
    case.read_partitions(P_DELAY)
    case.run(400)
    case.idle(32)
    case.write(partition_address(0, P_DELAY), 20)
    case.run(300)
    case.idle(64)
    case.read_partitions(P_DELAY, P_STATUS, P_BANKS)
    return case


BUILDERS = [workload, tdd, first_swap, guard_fill, cadence, beam, after_reset, delay_change]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing them")
    parser.add_argument("names", nargs="*", help="cases to build (all when none)")
    arguments = parser.parse_args()

    builders = [b for b in BUILDERS if not arguments.names or b.__name__ in arguments.names]
    stale = []
    total_cycles = 0
    total_bytes = 0
    for builder in builders:
        case = builder()
        folder = CASES / case.name
        files = case.files()
        size = sum(len(text) for text in files.values())
        total_cycles += case.cycles
        total_bytes += size
        print(f"{case.name:14s} {len(case.expected):6d} samples {case.transfers:5d} transfers "
              f"{case.cycles:8d} cycles {size / 1024:7.1f} KiB")
        for filename, text in files.items():
            path = folder / filename
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(str(path.relative_to(ROOT)))
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
    print(f"{'total':14s} {total_cycles:8d} cycles {total_bytes / 1024:7.1f} KiB")
    if stale:
        print("stale case files: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
