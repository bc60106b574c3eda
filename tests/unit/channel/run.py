#!/usr/bin/env python3
# Channel unit bench runner

import argparse
import os
import pathlib
import subprocess
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import channel_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[3]
LIMITS = {4: 2200, 2: 3300}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"  pass  {name}")
        else:
            self.failed += 1
            print(f"  FAIL  {name} {detail}")


def make_samples(count, seed):
    # Two tones with a small image and noise, so every pair has power and cross terms
    rng = np.random.default_rng(seed)
    n = np.arange(count)
    signal = 9000 * np.exp(2j * np.pi * 0.0371 * n) + 5000 * np.exp(-2j * np.pi * 0.181 * n)
    signal += 0.05 * np.conj(signal)
    signal += 900 * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    real = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return real + 1j * imag, [f"{(int(r) & 0xffff) << 16 | (int(i) & 0xffff):08x}" for r, i in zip(real, imag)]


def build(multipliers, folder):
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "--threads", "1",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "tb_channel", f"-GMULTIPLIERS={multipliers}",
        "-Mdir", str(folder / "obj"),
        "-f", "tb/models/sram.f", "-f", "rtl/common/files.f", "-f", "rtl/channel/files.f",
        "tests/unit/channel/tb_channel.sv",
    ]
    print(f"building the bench for MULTIPLIERS = {multipliers}")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        raise SystemExit("build failed")


def parse(log_path):
    events = []
    for line in log_path.read_text().splitlines():
        events.append(line.split())
    return events


def bank_points(lines):
    points = np.zeros(256, dtype=np.int64) + 0j
    for _, _, address, word0, word1 in lines:
        for bank, word in ((0, word0), (1, word1)):
            value = int(word, 16)
            address_bits = int(address)
            # Find the 7-bit word index with this bank and address
            for top in range(2):
                index = top << 6 | address_bits
                if bin(index).count("1") % 2 == bank:
                    break
            for half in range(2):
                part = (value >> (32 * half)) & 0xffffffff
                re = (part >> 16) & 0xffff
                im = part & 0xffff
                re = re - 0x10000 if re & 0x8000 else re
                im = im - 0x10000 if im & 0x8000 else im
                points[2 * index + half] = re + 1j * im
    return points


def compare_reference(stream, offsets, checks):
    # Cross-check the local model against the project's reference model
    sys.path.insert(0, str(ROOT / "model"))
    try:
        import iqe_batch
    except ImportError as error:
        checks.check("reference model importable", False, str(error))
        return
    tables_differ = [m for m in range(129) if iqe_batch.WINDOW[m] != model.WIN[m]]
    checks.check("window table equals the reference model", not tables_differ,
                 ", ".join(f"WIN[{m}] is {model.WIN[m]} here and {iqe_batch.WINDOW[m]} there" for m in tables_differ))
    frames = np.array([stream[o: o + 256] for o in offsets])
    reference = iqe_batch.frame_products(frames.real.astype(np.int64), frames.imag.astype(np.int64), 2)
    local = np.array([model.frame_products(frame, 2) for frame in frames])
    mismatches = int(np.sum(reference != local))
    checks.check(f"products of {len(offsets)} frames equal the reference model", mismatches == 0,
                 f"{mismatches} values differ")


def evaluate(multipliers, scenario, events, stream, period, checks):
    loads = [(int(e[1]), int(e[2])) for e in events if e[0] == "LOAD"]
    fft_starts = [int(e[1]) for e in events if e[0] == "FFT_START"]
    fft_dones = [int(e[1]) for e in events if e[0] == "FFT_DONE"]
    acc_starts = [(int(e[1]), int(e[2]), int(e[3])) for e in events if e[0] == "ACC_START"]
    acc_dones = [int(e[1]) for e in events if e[0] == "ACC_DONE"]
    captures = [(int(e[1]), int(e[2]), int(e[3])) for e in events if e[0] == "CAPTURE"]
    epochs = [(int(e[1]), int(e[2])) for e in events if e[0] == "GRID0"]
    errors = [e for e in events if e[0] == "ERROR" or "ERROR_NO_BEAT1" in e]
    checks.check("no protocol errors logged", not errors, str(errors[:3]))

    # Every capture starts on a grid frame boundary of its reset epoch
    misaligned = []
    for cycle, offset, grid in captures:
        base = [first for when, first in epochs if when <= cycle][-1]
        if offset != base + 256 * grid:
            misaligned.append((cycle, offset, grid, base))
    checks.check(f"{len(captures)} captures start on their grid frame", not misaligned, str(misaligned[:3]))

    # Each frame that completed its load used the capture taken just before it
    transformed = []
    for load_cycle, grid in loads:
        later_fft = [c for c in fft_starts if c > load_cycle]
        if later_fft and later_fft[0] - load_cycle < 300:
            offset = [o for c, o, _ in captures if c < load_cycle][-1]
            transformed.append((load_cycle, grid, offset))
    frames = len(acc_dones)
    transformed = transformed[:frames]
    offsets = [offset for _, _, offset in transformed]
    grids = [grid for _, grid, _ in transformed]
    checks.check("every transformed frame was accumulated", len(transformed) == frames)

    # Transform of the first two frames, bit for bit and against numpy
    for frame_index in range(2):
        lines = [e for e in events if e[0] == "BANK" and int(e[1]) == frame_index]
        got = bank_points(lines)
        frame = stream[offsets[frame_index]: offsets[frame_index] + 256]
        real, imag = model.window(frame)
        points_re, points_im = model.fft_points(real, imag)
        expected = points_re + 1j * points_im
        mismatches = int(np.sum(got != expected))
        checks.check(f"frame {frame_index} transform equals the integer model", mismatches == 0,
                     f"{mismatches} points differ")
        order = [model.bitrev8(k) for k in range(256)]
        reference = np.fft.fft(real + 1j * imag) / 256 * (32767 / 32768) ** 8
        error = float(np.max(np.abs(got[order] - reference)))
        checks.check(f"frame {frame_index} transform within 8 LSB of numpy FFT ({error:.2f})", error <= 8.0)

    # Replay the accumulated frames in order
    restarts = [int(e[2]) for e in events if e[0] == "RESTART"]
    accumulator = model.Accumulator()
    expected_after = {0: None}
    for index in range(frames):
        if index in restarts:
            accumulator.restart = True
        accumulator.add_frame(stream[offsets[index]: offsets[index] + 256], period)
        expected_after[index + 1] = ([list(p) for p in accumulator.sums], accumulator.count)
    compare_reference(stream, offsets, checks)
    kinds_dut = ["clear" if pending else ("halve" if count == (2 << 2) else "add") for _, pending, count in acc_starts[:frames]]
    checks.check("pass kinds follow the count rules", kinds_dut == accumulator.kinds,
                 f"{kinds_dut} vs {accumulator.kinds}")
    checks.check("a halve pass was exercised", "halve" in accumulator.kinds)

    stats = [e for e in events if e[0] == "STAT"]
    bad = []
    for _, tag, pair, count, frames_seen, word0, word1 in stats:
        pair = int(pair)
        sums, expected_count = expected_after[int(frames_seen)]
        w0 = int(word0, 16)
        w1 = int(word1, 16)
        got = [w0 >> 32, w0 & 0xffffffff, w1 >> 32, w1 & 0xffffffff]
        got = [g - (1 << 32) if g & 0x80000000 else g for g in got]
        if got != sums[pair] or int(count) != expected_count:
            bad.append((tag, pair, frames_seen, got, sums[pair], count, expected_count))
    checks.check(f"{len(stats)} statistics replies equal the model", not bad, str(bad[:2]))

    mid = [e for e in events if e[0] == "STAT" and e[1] == "mid"]
    mid_request = int([e for e in events if e[0] == "MIDREAD_REQ"][0][1])
    first_read = min(int(e[1]) for e in events if e[0] == "STAT_READ" and int(e[1]) > mid_request)
    checks.check("a read during accumulate is served after the phase",
                 first_read > acc_dones[0] and int(mid[0][4]) == 1)

    # Mirror-pair schedule of the first pass
    accesses = [(int(e[1]), int(e[2]), int(e[3])) for e in events if e[0] == "ACCUM"]
    reads = {addr: cyc for cyc, write, addr in accesses if not write}
    writes = {addr: cyc for cyc, write, addr in accesses if write}
    spans = [writes[a] - reads[a] for a in reads if a in writes]
    checks.check(f"pair read to write-back at most 8 cycles (max {max(spans)})", len(spans) == 256 and max(spans) <= 8)

    # Cycle figures
    totals = [acc_dones[index] - transformed[index][0] + 1 for index in range(frames)]
    figures = {
        "load": fft_starts[0] - loads[0][0],
        "transform": fft_dones[0] - fft_starts[0],
        "accumulate": acc_dones[0] - acc_starts[0][0],
        "frame": max(totals),
    }
    print("  cycles: " + ", ".join(f"{name} {value}" for name, value in figures.items()))
    checks.check(f"frame within {LIMITS[multipliers]} cycles", max(totals) <= LIMITS[multipliers])
    status = [e for e in events if e[0] == "STATUS"][0]
    checks.check("sts_frames counts the frames", int(status[1]) == frames)
    checks.check("sts_grid_span spans the grid", int(status[2]) == (grids[-1] - grids[0]) % 65536)
    checks.check("sts_max_cycles is the longest frame", int(status[3]) == max(totals),
                 f"{status[3]} vs {max(totals)}")

    if scenario == "reset":
        load_reset = int([e for e in events if e[0] == "SAMPLE_RESET_LOAD"][0][1])
        fft_reset = int([e for e in events if e[0] == "SAMPLE_RESET_FFT"][0][1])
        abandoned = [c for c, _ in loads if c < load_reset < c + 300]
        checks.check("the load cut by a sample reset is abandoned",
                     len(abandoned) == 1 and not any(abandoned[0] < c < abandoned[0] + 300 for c in fft_starts))
        in_flight = [c for c in fft_starts if c < fft_reset]
        checks.check("the frame transformed during a sample reset completes",
                     any(d > fft_reset for d in acc_dones) and len([d for d in acc_dones if d > in_flight[-1]]) > 0)
    elif scenario == "run":
        spacing = [b - a for a, b in zip(grids, grids[1:])]
        print(f"  grid spacing of accumulated frames: {spacing}")
        if multipliers == 4:
            checks.check("every second grid frame accumulated", all(s == 2 for s in spacing))
        else:
            checks.check("at least every third grid frame accumulated", all(s <= 3 for s in spacing))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--multipliers", type=int, nargs="+", default=[4, 2])
    parser.add_argument("--frames", type=int, default=16)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--scenarios", nargs="+", default=["run", "reset", "gaps"])
    arguments = parser.parse_args()

    checks = Checks()
    base = ROOT / "build" / "channel_rtl" / "unit"
    base.mkdir(parents=True, exist_ok=True)
    stream, lines = make_samples(65536, arguments.seed)
    samples_path = base / "samples.hex"
    samples_path.write_text("\n".join(lines) + "\n")

    for multipliers in arguments.multipliers:
        folder = base / f"m{multipliers}"
        folder.mkdir(exist_ok=True)
        build(multipliers, folder)
        for scenario in arguments.scenarios:
            log_path = folder / f"{scenario}.log"
            print(f"running the {scenario} scenario for MULTIPLIERS = {multipliers}")
            result = subprocess.run([str(folder / "obj" / "Vtb_channel"), f"+samples={samples_path}",
                                     f"+log={log_path}", f"+frames={arguments.frames}",
                                     f"+scenario={scenario}"],
                                    capture_output=True, text=True)
            print("\n".join("  " + line for line in result.stdout.splitlines() if not line.startswith("- ")))
            checks.check(f"simulation finished", result.returncode == 0, result.stderr[-2000:])
            if result.returncode != 0:
                continue
            print(f"checking the {scenario} scenario for MULTIPLIERS = {multipliers}")
            evaluate(multipliers, scenario, parse(log_path), stream, 2, checks)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
