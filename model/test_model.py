# =============================================================================
# test_model.py
# Self-checks of the reference model and the cases
# =============================================================================

import subprocess
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fbc_model as fm

HERE = Path(__file__).resolve().parent


# -----------------------------------------------------------------------------
# Formulas against hand values
# -----------------------------------------------------------------------------

def test_estimate_rounding():
    assert fm.estimate([(16384, 0)], [(3, 0)]) == (2, 0)
    assert fm.estimate([(16384, 0)], [(-3, 0)]) == (-1, 0)
    assert fm.estimate([(8192, -8192)], [(100, 40)]) == (35, -15)
    assert fm.estimate([(32767, 0), (0, 32767)], [(-2048, 0), (0, 2048)]) == (-4096, 0)


def test_error_and_update():
    assert fm.sat12(-2048 - 100) == -2048
    assert fm.sat12(2047 + 1) == 2047
    assert fm.lms_delta((3, -2), (5, 7), 0) == (1, -31)
    assert fm.lms_delta((3, -2), (5, 7), 1) == (1, -15)
    assert fm.round_shift(-8, 4) == 0
    assert fm.round_shift(-9, 4) == -1
    assert fm.sat16(32767 + 5) == 32767


def test_gain():
    assert fm.gain((1, -1), 2048) == (1, 0)
    assert fm.gain((2047, -2048), 65535) == (2047, -2048)
    assert fm.gain((100, -37), 4096) == (100, -37)
    assert fm.gain((-3, 3), 2048) == (-1, 2)


def test_coefficient_word():
    assert fm.pack_coefficient(-1, 2) == 0x0002FFFF
    assert fm.unpack_coefficient(0x8000_7FFF) == (32767, -32768)


# -----------------------------------------------------------------------------
# LMS convergence toward the leakage channel
# -----------------------------------------------------------------------------

def test_convergence():
    random = np.random.default_rng(3)
    taps = fm.TAPS
    delay = 12
    channel = [(int(v.real), int(v.imag)) for v in
               (random.normal(0, 3000, taps) + 1j * random.normal(0, 3000, taps))]
    partition = fm.Partition(0)
    for k in range(taps):
        partition.write(0x800 + k, 0)
    partition.load(0, 0)
    partition.switch()
    partition.write(0x000, 7 << 8 | 1)
    partition.write(0x001, delay)

    reference = []
    for n in range(6000):
        leak_i = leak_q = 0
        for j, (h_i, h_q) in enumerate(channel):
            if n - delay - j >= 0:
                x_i, x_q = reference[n - delay - j]
                leak_i += h_i * x_i - h_q * x_q
                leak_q += h_i * x_q + h_q * x_i
        noise = np.rint(random.normal(0, 4, 2)).astype(int)
        rx = (fm.sat12(int(noise[0]) + fm.round_shift(leak_i, 15)),
              fm.sat12(int(noise[1]) + fm.round_shift(leak_q, 15)))
        partition.tick(rx, guard=False)
        x = np.clip(np.rint(random.normal(0, 400, 2)), -2048, 2047).astype(int)
        reference.append((int(x[0]), int(x[1])))
        partition.reference_in(reference[-1])

    learned = partition.banks[partition.active].coefficients
    worst = max(abs(complex(*c) - complex(*h)) for c, h in zip(learned, channel))
    assert worst < 150, f"coefficients off by {worst:.0f} LSB"


# -----------------------------------------------------------------------------
# Swap against a direct form of the sample rules
# -----------------------------------------------------------------------------

SLOT = 512
GUARD = 24
DELAY = 12
SHIFT = 6
SETS = {1: [(1000 * k, -700 * k) for k in range(fm.TAPS)],
        2: [(-500 * k, 300) for k in range(fm.TAPS)]}


def stimulus(count, seed=5):
    random = np.random.default_rng(seed)
    values = np.clip(np.rint(random.normal(0, 300, (count, 2))), -2048, 2047).astype(int)
    return [(int(i), int(q)) for i, q in values]


def swap_top(rx):
    top = fm.FbcTop()
    for beam, words in SETS.items():
        for p in range(fm.STREAMS):
            for k, (c_i, c_q) in enumerate(words):
                top.write((p + 1) << 12 | 0x800 + beam * fm.TAPS + k, fm.pack_coefficient(c_i, c_q))
    top.write(0x0100, 1 << 8)
    top.write(0x0101, 2 << 8)
    top.write(0x0003, SLOT)
    top.write(0x0004, GUARD)
    top.write(0x0005, 16)
    top.write(0x0006, 2)
    for p in range(fm.STREAMS):
        top.write((p + 1) << 12 | 0x001, DELAY)
        top.write((p + 1) << 12 | 0x000, SHIFT << 8 | 1)
    top.write(0x0001, 1)
    tx = []
    for n, value in enumerate(rx):
        out, _, _ = top.sample([value] * fm.STREAMS, frame=(n == 0))
        tx.append(out[0])
    return top, tx


def direct(rx):
    """Stream 0 from the rules in samples: estimate m sees the updates from samples up to m-6."""
    taps = fm.TAPS

    def bank_of(m):
        return 0 if m < fm.FIRST_SWITCH + 4 else 1 if m < SLOT else 2

    sets = {0: [(0, 0)] * taps, 1: list(SETS[1]), 2: list(SETS[2])}
    reference = []
    updates = {}
    tx = []
    write_back = None
    for m, value in enumerate(rx):
        if m - 6 in updates:
            bank, tap, (d_i, d_q) = updates.pop(m - 6)
            c_i, c_q = sets[bank][tap]
            sets[bank][tap] = (fm.sat16(c_i + d_i), fm.sat16(c_q + d_q))
        if m == SLOT + 2:
            # the last update kept for the old set is that of sample SLOT-4
            write_back = list(sets[1])
        window = [reference[m - DELAY - k] if m - DELAY - k >= 0 else (0, 0) for k in range(taps)]
        est = fm.estimate(sets[bank_of(m)], window)
        error = (fm.sat12(value[0] - est[0]), fm.sat12(value[1] - est[1]))
        guard = m < GUARD
        out = (0, 0) if guard else fm.gain(error, 0x1000)
        reference.append(out)
        tx.append(out)
        if (not guard and m - DELAY - taps + 1 >= 0 and bank_of(m) != 0
                and bank_of(m) == bank_of(m + 3)):
            updates[m] = (bank_of(m), m % taps, fm.lms_delta(error, window[m % taps], SHIFT))
    return tx, write_back


def swap_mismatches():
    rx = stimulus(SLOT + 200)
    top, tx = swap_top(rx)
    expected_tx, expected_set = direct(rx)
    problems = [n for n, (a, b) in enumerate(zip(tx, expected_tx)) if a != b]
    words = [fm.unpack_coefficient(top.read(1 << 12 | 0x800 + 1 * fm.TAPS + k)[0])
             for k in range(fm.TAPS)]
    if words != expected_set:
        problems.append("write-back")
    return problems


def test_swap_write_back():
    assert swap_mismatches() == []


def test_wrong_update_lag_is_caught():
    saved = fm.Partition.UPDATE_LAG
    try:
        fm.Partition.UPDATE_LAG = saved + 1
        assert swap_mismatches() != []
    finally:
        fm.Partition.UPDATE_LAG = saved


def test_first_swap_keeps_beam_zero():
    top = fm.FbcTop()
    for beam in (0, 5):
        for p in range(fm.STREAMS):
            for k in range(fm.TAPS):
                top.write((p + 1) << 12 | 0x800 + beam * fm.TAPS + k, 0x00010001 * (beam + k + 1))
    top.write(0x0100, 5 << 8)
    top.write(0x0003, 512)
    top.write(0x0006, 1)
    top.write(0x0001, 1)
    for n in range(40):
        top.sample([(0, 0)] * fm.STREAMS, frame=(n == 0))
    words = [top.read(1 << 12 | 0x800 + k)[0] for k in range(fm.TAPS)]
    assert words == [0x00010001 * (k + 1) for k in range(fm.TAPS)]
    assert top.read(1 << 12 | 0x003)[0] == 0x00000501


def test_unwritten_word_is_a_case_error():
    top = fm.FbcTop()
    top.write(0x0100, 3 << 8)
    top.write(0x0001, 1)
    try:
        top.sample([(0, 0)] * fm.STREAMS, frame=True)
    except fm.CaseError:
        return
    raise AssertionError("preload of an unwritten set was not refused")


# -----------------------------------------------------------------------------
# Committed cases
# -----------------------------------------------------------------------------

def test_cases_are_current():
    result = subprocess.run([sys.executable, str(HERE / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {error!r}")
    sys.exit(1 if failures else 0)
