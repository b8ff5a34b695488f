#!/usr/bin/env python3
# ==========================================================================
# make_front_vectors.py : unit testbench vectors from the model
# ==========================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from eq_chest import GMSK, PSK8, estimate_block  # noqa: E402
from eq_whiten import front_block, front_cycles  # noqa: E402
from front_bursts import make_block  # noqa: E402

# name, seed, modulation, training code, timeslot, present, burst options
CASES = (
    ("psk8_ci3", 31, PSK8, 2, 0, (1, 1, 1, 1), {}),
    ("gmsk_ci3", 32, GMSK, 5, 1, (1, 1, 1, 1), {}),
    ("psk8_missing", 33, PSK8, 7, 1, (0, 1, 1, 0), {"ci_db": 0.0, "snr_db": 25.0}),
    ("gmsk_identical", 34, GMSK, 0, 0, (1, 1, 1, 1), {"identical": True}),
    ("psk8_noise_free", 35, PSK8, 3, 0, (1, 1, 0, 1), {"ci_db": None, "noise": False}),
    ("psk8_weak_training", 36, PSK8, 4, 1, (1, 1, 1, 1), {"attenuate_first": 0.1, "snr_db": 10.0}),
    ("gmsk_rms500", 37, GMSK, 6, 0, (1, 1, 1, 1), {"rms": 500.0}),
    ("none_present", 38, GMSK, 1, 1, (0, 0, 0, 0), {}),
)


def write_case(folder, number, case):
    name, seed, modulation, tsc, slot, present, options = case
    bursts, _ = make_block(seed, modulation, tsc, present, **options)
    decided, whitened, params = front_block(bursts, tsc)
    _, energy, _ = estimate_block(bursts, tsc)
    assert any(present) is False or decided == modulation, name

    with open(os.path.join(folder, f"case{number}_config.hex"), "w") as out:
        present_bits = sum(bit << index for index, bit in enumerate(present))
        cycles = front_cycles(bursts, tsc)
        out.write(f"{tsc:x}\n{present_bits:x}\n{slot:x}\n{decided:x}\n{cycles:x}\n")

    # Four buffers of 256 words; missing bursts hold a fixed pattern that
    # must survive
    with open(os.path.join(folder, f"case{number}_samples.hex"), "w") as samples, \
         open(os.path.join(folder, f"case{number}_expected.hex"), "w") as expected:
        for index in range(4):
            for address in range(256):
                if bursts[index] is not None and address < 156:
                    samples.write(f"{bursts[index][address]:012x}\n")
                    expected.write(f"{whitened[index][address]:012x}\n")
                elif address < 156:
                    pattern = (0x5A5A5A5A5A5 + 0x1111 * address + index) & ((1 << 48) - 1)
                    samples.write(f"{pattern:012x}\n")
                    expected.write(f"{pattern:012x}\n")
                else:
                    samples.write("000000000000\n")
                    expected.write("000000000000\n")

    with open(os.path.join(folder, f"case{number}_params.hex"), "w") as out:
        for index in range(4):
            for word in params[index]:
                out.write(f"{word:016x}\n")

    label = "8PSK" if decided else "GMSK"
    print(f"case {number} {name:20s} {label} energy GMSK {energy[0]} 8PSK {energy[1]}")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for number, case in enumerate(CASES):
        write_case(folder, number, case)
    with open(os.path.join(folder, "case_count.hex"), "w") as out:
        out.write(f"{len(CASES):x}\n")


if __name__ == "__main__":
    main()
