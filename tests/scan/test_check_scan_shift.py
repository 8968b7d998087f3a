#!/usr/bin/env python3
"""Scan shift checker tests."""

import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECKER = ROOT / "scripts" / "check_scan_shift.py"
LENGTHS = [5, 6, 5, 6, 5, 6, 5, 3]


def chain_report(lengths):
    lines = ["# chain domain length gated wire_um first last"]
    for index, length in enumerate(lengths):
        domain = "pclk" if index == 7 else "clk_core"
        lines.append(f"{index} {domain} {length} 0 10 first_{index} last_{index}")
    return "\n".join(lines) + "\n"


def shift_log(lengths, cycles=100, corrupt=None, steps=("stopped", "capture"), flipped=None, ones=10):
    state = [[None] * length for length in lengths]
    lfsr = [0xACE1 ^ (0x1F35 * (chain + 1)) & 0xFFFF for chain in range(8)]
    lines = [f"scan_shift: start chains=8 cycles={cycles} ones={ones} period=40.0"]
    for cycle in range(cycles):
        inputs, outputs = [], []
        for chain in range(8):
            bit = lfsr[chain] & 1 if cycle < cycles - ones else 1
            feedback = (lfsr[chain] ^ (lfsr[chain] >> 2) ^ (lfsr[chain] >> 3) ^ (lfsr[chain] >> 5)) & 1
            lfsr[chain] = (lfsr[chain] >> 1) | (feedback << 15)
            out = state[chain][-1]
            outputs.append("x" if out is None else str(out))
            inputs.append(str(bit))
            state[chain] = [bit] + state[chain][:-1]
        if corrupt:
            corrupt(cycle, inputs, outputs)
        lines.append(f"scan_shift: cycle {cycle} in {''.join(reversed(inputs))} "
                     f"out {''.join(reversed(outputs))}")
    lines.append(f"scan_shift: done cycles={cycles}")
    last = [str(state[chain][-1]) for chain in range(8)]
    for step in steps:
        bits = list(last)
        if step == "capture" and flipped is not None:
            bits[flipped] = "1" if bits[flipped] == "0" else "0"
        scan_en = "0" if step == "capture" else "1"
        lines.append(f"scan_shift: {step} scan_en={scan_en} test_mode=1 out {''.join(reversed(bits))}")
    lines.append("simulator exit 0")
    return "\n".join(lines) + "\n"


class CheckScanShift(unittest.TestCase):

    def run_checker(self, log, report=chain_report(LENGTHS)):
        with tempfile.TemporaryDirectory() as folder:
            log_path = pathlib.Path(folder, "shift.log")
            report_path = pathlib.Path(folder, "scan_chains.txt")
            if log is not None:
                log_path.write_text(log)
            report_path.write_text(report)
            result = subprocess.run([sys.executable, str(CHECKER), str(log_path), str(report_path)],
                                    capture_output=True, text=True)
        print(result.stdout.strip().splitlines()[-1])
        return result.returncode

    def test_good_log_passes(self):
        self.assertEqual(self.run_checker(shift_log(LENGTHS)), 0)

    def test_wrong_length_fails(self):
        self.assertEqual(self.run_checker(shift_log(LENGTHS[:2] + [4] + LENGTHS[3:])), 1)

    def test_x_fails(self):
        def late_x(cycle, inputs, outputs):
            if cycle == 60:
                outputs[4] = "x"
        self.assertEqual(self.run_checker(shift_log(LENGTHS, corrupt=late_x)), 1)

    def test_stuck_chain_fails(self):
        def stuck(cycle, inputs, outputs):
            outputs[1] = "0"
        self.assertEqual(self.run_checker(shift_log(LENGTHS, corrupt=stuck)), 1)

    def test_cut_log_fails(self):
        log = shift_log(LENGTHS)
        self.assertEqual(self.run_checker(log[: len(log) // 2]), 1)

    def test_missing_log_fails(self):
        self.assertEqual(self.run_checker(None), 1)

    def test_short_run_fails(self):
        self.assertEqual(self.run_checker(shift_log(LENGTHS, cycles=40)), 1)

    def test_without_stop_and_capture_fails(self):
        self.assertEqual(self.run_checker(shift_log(LENGTHS, steps=())), 1)

    def test_bit_lost_at_capture_fails(self):
        self.assertEqual(self.run_checker(shift_log(LENGTHS, flipped=2)), 1)

    def test_capture_without_stop_fails(self):
        self.assertEqual(self.run_checker(shift_log(LENGTHS, steps=("capture",))), 1)

    def test_stop_without_capture_fails(self):
        self.assertEqual(self.run_checker(shift_log(LENGTHS, steps=("stopped",))), 1)

    def test_short_ones_fill_fails(self):
        self.assertEqual(self.run_checker(shift_log(LENGTHS, ones=5)), 1)

    def test_bad_report_fails(self):
        self.assertEqual(self.run_checker(shift_log(LENGTHS), chain_report(LENGTHS[:7])), 1)


if __name__ == "__main__":
    unittest.main(verbosity=2)
