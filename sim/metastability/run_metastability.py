#!/usr/bin/env python3
"""Metastability of the synchronizer flop"""

import argparse
import math
import os
import re
import subprocess
import threading
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"
CELL = "SDFHx1_ASAP7_75t_R"
GATE = "NOR2x1_ASAP7_75t_R"

CORNERS = {
    "SS": {"card": "7nm_SS.pm", "supply": 0.63, "temperature": 100},
    "TT": {"card": "7nm_TT.pm", "supply": 0.70, "temperature": 25},
}
EDGES = {"rise": 1, "fall": 0}

# Stimulus, as set in the deck (s)
TEST_EDGE = 300e-12
STOP = 800e-12
BRACKET = (-80e-12, 40e-12)

# Bisection and fit offsets before the balance point (s)
RESOLUTION = 1e-19
FIT_OFFSETS = [10 ** (exponent / 4) for exponent in range(-68, -59)]
NOMINAL_OFFSET = 100e-12

# Fit limits
MIN_R_SQUARED = 0.9999
MAX_RESIDUAL = 0.5e-12

# MTBF table
SETTLING_TIMES = [step * 1e-12 for step in range(500, 851, 50)]
CLOCKS = [1.0e9, 1.1e9]
DATA_RATES = [625e6, 10e6]
YEAR = 365.25 * 24 * 3600

lock = threading.Lock()


def say(text=""):
    with lock:
        print(text, flush=True)


def fail(text):
    # Exit from any thread, because a worker's exception would wait for the pool
    say(f"metastability: FAIL {text}")
    os._exit(1)


def kit_lines(path, start, stop):
    lines, active = [], False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if start(line):
                active = True
            elif active and stop(line):
                break
            if active:
                lines.append(line)
    if not lines:
        fail(f"cell not found in {path}")
    return lines


def spice_device(line):
    # BSIM-CMG sizes a device by nfin alone, and ngspice wants OSDI devices named N
    return "N" + re.sub(r"\s[Ww]=\S+", "", line)


def extracted_cell(name):
    path = KIT / "netlist" / "asap7sc7p5t_28_R.sp"
    lines = kit_lines(path, lambda line: line == f"* Design:\t{name}",
                      lambda line: line.startswith("* Design:"))
    cell = []
    for line in lines:
        line = line.split("$")[0].rstrip()
        if not line or line.startswith("*") or line == "+":
            continue
        if line[0] in "Mm":
            line = spice_device(line)

        # Raise sub-ohm straps to one ohm, because their tiny time constants
        # stall the time step, and the nominal clock-to-QN moves by 0.01 ps
        fields = line.split()
        if line[0] in "Rr" and len(fields) == 4 and float(fields[3]) < 1.0:
            line = " ".join(fields[:3] + ["1"])
        cell.append(line)
    return cell


def schematic_cell(name):
    path = KIT / "netlist" / "asap7sc7p5t_28_R.cdl"
    lines = kit_lines(path, lambda line: line.startswith(f".SUBCKT {name} "),
                      lambda line: line.startswith(".SUBCKT"))
    cell = []
    for line in lines:
        if line.startswith(".SUBCKT"):
            line = line.replace(name, f"{name}_schematic", 1)
        elif line.startswith("M"):
            line = spice_device(line)
        cell.append(line)
        if line.startswith(".ENDS"):
            break
    return cell


def prepare(build, corners):
    build.mkdir(parents=True, exist_ok=True)
    cells = extracted_cell(CELL) + schematic_cell(CELL) + schematic_cell(GATE)
    (build / "cells.sp").write_text("\n".join(cells) + "\n")

    # Link models and cells into one folder per corner
    for corner in corners:
        folder = build / corner
        folder.mkdir(exist_ok=True)
        for stale in folder.glob("*_[0-9][0-9][0-9].*"):
            stale.unlink(missing_ok=True)
        links = {
            "bsimcmg.osdi": KIT / "models" / "osdi" / "bsimcmg.osdi",
            "models.pm": KIT / "models" / "ngspice" / CORNERS[corner]["card"],
            "cells.sp": build / "cells.sp",
        }
        for link, target in links.items():
            if not target.is_file():
                fail(f"missing {target}")
            path = folder / link
            if path.is_symlink() or path.exists():
                path.unlink()
            path.symlink_to(target)


def crossing(times, values, level, after, last):
    found = None
    for index in range(1, len(times)):
        if times[index] <= after:
            continue
        below, above = values[index - 1] - level, values[index] - level
        if below == 0 or below * above < 0:
            share = below / (below - above)
            found = times[index - 1] + share * (times[index] - times[index - 1])
            if not last:
                return found
    return found


class Case:
    def __init__(self, deck, build, corner, edge):
        self.template = deck.read_text()
        self.folder = build / corner
        self.corner = corner
        self.edge = edge
        self.supply = CORNERS[corner]["supply"]
        self.count = 0

    def name(self):
        return f"{self.corner} {self.edge}"

    def deck(self, offset, wave):
        text = self.template
        temperature = CORNERS[self.corner]["temperature"]
        text = re.sub(r"(?m)^\.temp .*$", f".temp {temperature}", text)
        text = re.sub(r"\bsupply=\S+", f"supply={self.supply}", text, count=1)
        text = re.sub(r"\boffset=\S+", f"offset={offset!r}", text, count=1)
        text = re.sub(r"\bdata_rise=\S+", f"data_rise={EDGES[self.edge]}", text, count=1)
        return text.replace("capture.txt", wave)

    def simulate(self, offset):
        with lock:
            self.count += 1
            tag = f"{self.edge}_{self.count:03d}"
        deck = self.folder / f"{tag}.sp"
        wave = self.folder / f"{tag}.txt"
        deck.write_text(self.deck(offset, wave.name))
        try:
            result = subprocess.run(["ngspice", "-b", deck.name], cwd=self.folder,
                                    capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{self.name()}: ngspice did not finish {deck}: {error}")
        (self.folder / f"{tag}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or "aborted" in result.stdout or not wave.exists():
            fail(f"{self.name()}: ngspice failed on {deck}")
        return self.measure(wave)

    def measure(self, wave):
        times, clock, output = [], [], []
        for line in wave.read_text().splitlines():
            fields = line.split()
            if len(fields) == 4:
                times.append(float(fields[0]))
                clock.append(float(fields[1]))
                output.append(float(fields[3]))
        if not times or times[-1] < 0.999 * STOP:
            fail(f"{self.name()}: waveform {wave} ends early")

        # Side of QN at the stop, and its last midpoint crossing once near a rail
        half = self.supply / 2
        clock_edge = crossing(times, clock, half, TEST_EDGE - 50e-12, last=False)
        if clock_edge is None:
            fail(f"{self.name()}: no clock edge in {wave}")
        final = output[-1]
        captured = final < half if EDGES[self.edge] else final > half
        delay = None
        if captured and min(final, self.supply - final) < 0.1 * self.supply:
            delay = crossing(times, output, half, clock_edge, last=True) - clock_edge
        return {"captured": captured, "delay": delay}


def balance(case, pool, width):
    early, late = BRACKET
    ends = list(pool.map(case.simulate, [early, late]))
    if not ends[0]["captured"] or ends[1]["captured"]:
        fail(f"{case.name()}: balance point outside {BRACKET}")

    # Split the bracket into equal parts, one run at each split
    while late - early > RESOLUTION:
        offsets = [early + (late - early) * part / (width + 1) for part in range(1, width + 1)]
        results = list(pool.map(case.simulate, offsets))
        captured = [offset for offset, result in zip(offsets, results) if result["captured"]]
        missed = [offset for offset, result in zip(offsets, results) if not result["captured"]]
        early = max(captured, default=early)
        late = min(missed, default=late)
        if late < early:
            fail(f"{case.name()}: capture not monotonic near {early:.6e} s")
    return early, late


def fit(points):
    xs = [math.log(offset) for offset, _ in points]
    ys = [delay for _, delay in points]
    mean_x, mean_y = sum(xs) / len(xs), sum(ys) / len(ys)
    slope = (sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
             / sum((x - mean_x) ** 2 for x in xs))
    intercept = mean_y - slope * mean_x
    residuals = [y - intercept - slope * x for x, y in zip(xs, ys)]
    spread = sum((y - mean_y) ** 2 for y in ys)
    r_squared = 1 - sum(r * r for r in residuals) / spread if spread > 0 else 0.0
    return -slope, intercept, r_squared, max(abs(r) for r in residuals)


def characterize(case, pool, width):
    say(f"{case.name()}: bisecting from {BRACKET[0] * 1e12:.0f} to {BRACKET[1] * 1e12:.0f} ps")
    early, late = balance(case, pool, width)
    say(f"{case.name()}: balance point {early * 1e12:.9f} ps after {case.count} runs, "
        f"bracket {(late - early) * 1e15:.2e} fs")

    offsets = [early - offset for offset in FIT_OFFSETS + [NOMINAL_OFFSET]]
    results = list(pool.map(case.simulate, offsets))
    for offset, result in zip(offsets, results):
        if result["delay"] is None:
            fail(f"{case.name()}: no settled capture at {offset:.6e} s")
    delays = [result["delay"] for result in results]
    points = list(zip(FIT_OFFSETS, delays))
    nominal = delays[-1]
    tau, intercept, r_squared, residual = fit(points)

    lines = [f"{case.name()}: offset (s)  clock to QN (ps)  fit (ps)"]
    for offset, delay in points:
        line = f"{case.name()}: {offset:10.3e}  {delay * 1e12:16.3f}"
        lines.append(line + f"  {(intercept - tau * math.log(offset)) * 1e12:8.3f}")
    lines.append(f"{case.name()}: nominal clock to QN {nominal * 1e12:.3f} ps "
                 f"at {NOMINAL_OFFSET * 1e12:.0f} ps before the balance point")
    lines.append(f"{case.name()}: tau {tau * 1e12:.3f} ps, R^2 {r_squared:.7f}, "
                 f"worst residual {residual * 1e12:.3f} ps")
    say("\n".join(lines))
    if tau <= 0 or r_squared < MIN_R_SQUARED or residual > MAX_RESIDUAL:
        fail(f"{case.name()}: fit poorer than R^2 {MIN_R_SQUARED} "
             f"or residual {MAX_RESIDUAL * 1e12:.1f} ps")
    window = math.exp((intercept - nominal) / tau)
    return {"tau": tau, "window": window, "r_squared": r_squared, "residual": residual,
            "nominal": nominal, "balance": early, "runs": case.count}


def mtbf(result, settling, clock, rate):
    return math.exp(settling / result["tau"]) / (result["window"] * clock * rate)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=HERE.parent.parent / "build" / "metastability",
                        help="folder for the run-time copies")
    parser.add_argument("--deck", type=Path, default=HERE / "sdfh_capture.sp")
    parser.add_argument("--corners", default="SS,TT")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    corners = args.corners.split(",")
    for corner in corners:
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
    if not args.deck.is_file():
        fail(f"missing deck {args.deck}")
    build = args.build.resolve()
    prepare(build, corners)

    # Share the jobs between the bisections
    cases = [Case(args.deck, build, corner, edge) for corner in corners for edge in EDGES]
    width = max(1, args.jobs // len(cases))
    with ThreadPoolExecutor(args.jobs) as pool, ThreadPoolExecutor(len(cases)) as drivers:
        futures = [drivers.submit(characterize, case, pool, width) for case in cases]
        results = {(case.corner, case.edge): future.result()
                   for case, future in zip(cases, futures)}

    # Summary
    say()
    say("corner  edge  tau (ps)  Tw (ps)  t_cq (ps)  balance (ps)  R^2        residual (ps)  runs")
    for (corner, edge), result in results.items():
        say(f"{corner:6}  {edge:4}  {result['tau'] * 1e12:8.3f}  {result['window'] * 1e12:7.3f}  "
            f"{result['nominal'] * 1e12:9.3f}  {result['balance'] * 1e12:12.4f}  "
            f"{result['r_squared']:.7f}  {result['residual'] * 1e12:13.3f}  {result['runs']:4d}")

    # MTBF per synchronizer bit, from the worse edge at each settling time
    for corner in corners:
        say()
        say(f"MTBF at {corner} in years, worse edge")
        say("t_r (ps)" + "".join(f"  {clock / 1e9:.1f} GHz, {rate / 1e6:3.0f} MHz"
                                 for clock in CLOCKS for rate in DATA_RATES))
        for settling in SETTLING_TIMES:
            row = f"{settling * 1e12:8.0f}"
            for clock in CLOCKS:
                for rate in DATA_RATES:
                    worst = min(mtbf(results[(corner, edge)], settling, clock, rate)
                                for edge in EDGES)
                    row += f"  {worst / YEAR:19.3e}"
            say(row)

    say()
    say("metastability: PASS")


if __name__ == "__main__":
    main()
