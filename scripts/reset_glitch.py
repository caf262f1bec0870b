#!/usr/bin/env python3
"""Least dip on a flip-flop's reset input that clears a stored 1, by corner and dip width."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = {
    "slow": ("mos_ss", 1.08, 125),
    "typ": ("mos_tt", 1.20, 25),
    "fast": ("mos_ff", 1.32, -40),
}

PIN_ORDER = {
    "sg13g2_sdfrbpq_1": "Q CLK D RESET_B SCD SCE VDD VSS",
    "sg13g2_sdfrbpq_2": "Q CLK D RESET_B SCD SCE VDD VSS",
}

# the dip starts here and the state is read this long after it ends
GLITCH_START = 6.0
SETTLE = 3.0


def deck(cell, corner, clock_level, widths, resolution):
    models, supply, temperature = CORNERS[corner]
    clock_high = clock_level == 1
    clock = "pwl(0 0 1n 0 1.05n {vdd})" if clock_high else "pwl(0 0 1n 0 1.05n {vdd} 3n {vdd} 3.05n 0)"
    stop = GLITCH_START + max(widths) + SETTLE
    width_list = " ".join(f"{width:g}n" for width in widths)
    pins = {"Q": "q", "CLK": "clk", "D": "d", "RESET_B": "reset_b", "SCD": "scd", "SCE": "sce", "VDD": "vdd", "VSS": "0"}
    connections = " ".join(pins[pin] for pin in PIN_ORDER[cell].split())
    return f"""* {cell} holding 1, triangular dip on RESET_B, {corner} corner, clock held {'high' if clock_high else 'low'}
.lib cornerMOSlv.lib {models}
.include sg13g2_stdcell.spice
.param vdd={supply} depth=0.5 width=0.5n start={GLITCH_START}n
.temp {temperature}

Vvdd vdd 0 {{vdd}}
Vd d 0 {{vdd}}
Vsce sce 0 0
Vscd scd 0 0
Vclk clk 0 {clock}
Vreset reset_b 0 pwl(0 {{vdd}} {{start}} {{vdd}} {{start+width/2}} {{vdd*(1-depth)}} {{start+width}} {{vdd}})
Xflop {connections} {cell}
Cq q 0 2f

.control
set noaskquit
foreach width {width_list}
  alterparam width = $width
  alterparam depth = 1
  reset
  tran 2p {stop:g}n
  meas tran held find v(q) at={stop - 0.05:g}n
  if held > {supply / 2}
    echo "result $width none"
  else
    set low = 0
    set high = 1
    while $high - $low > {resolution}
      let middle = ($low + $high) / 2
      set depth = "$&middle"
      alterparam depth = $depth
      reset
      tran 2p {stop:g}n
      meas tran held find v(q) at={stop - 0.05:g}n
      if held < {supply / 2}
        set high = "$depth"
      else
        set low = "$depth"
      end
    end
    echo "result $width $high"
  end
end
quit
.endc
.end
"""


def simulate(folder, name):
    log = folder / f"{name}.log"
    with open(log, "w") as output:
        status = subprocess.run(["ngspice", "-b", f"{name}.cir"], cwd=folder, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0:
        raise RuntimeError(f"ngspice failed on {name}.cir with status {status}, see {log}")
    if re.search(r"^\s*Error", text, re.MULTILINE | re.IGNORECASE):
        raise RuntimeError(f"ngspice reported an error on {name}.cir, see {log}")
    return text


def parse(text, widths, name):
    results = {}
    for line in text.splitlines():
        if not line.startswith("result "):
            continue
        fields = line.split()
        match = re.fullmatch(r"([0-9.e+-]+)n", fields[1]) if len(fields) == 3 else None
        if not match:
            raise RuntimeError(f"{name}: unparsed line: {line}")
        width = round(float(match.group(1)), 3)
        results[width] = None if fields[2] == "none" else float(fields[2])
    missing = [width for width in widths if round(width, 3) not in results]
    if missing:
        raise RuntimeError(f"{name}: no result for widths {missing} ns")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder for the decks and logs")
    parser.add_argument("--cell", default="sg13g2_sdfrbpq_1", choices=sorted(PIN_ORDER))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--widths", nargs="+", type=float,
                        default=[round(0.1 * step, 1) for step in range(1, 11)], help="dip widths in ns")
    parser.add_argument("--resolution", type=float, default=0.01, help="depth resolution, fraction of supply")
    parser.add_argument("--threads", type=int, default=2, help="ngspice runs at once, each of up to two threads")
    arguments = parser.parse_args()

    if shutil.which("ngspice") is None:
        sys.exit("ngspice not found")
    if any(width <= 0 for width in arguments.widths):
        sys.exit("dip widths must be positive")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("PDK_ROOT is not set")
    spiceinit = Path(pdk_root) / "ihp-sg13g2/libs.tech/ngspice/.spiceinit"
    if not spiceinit.is_file():
        sys.exit(f"no {spiceinit}")

    # the kit's .spiceinit finds the models and cells through PDK_ROOT and PDK
    os.environ["PDK"] = "ihp-sg13g2"
    os.environ["OMP_NUM_THREADS"] = "1"
    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)
    shutil.copy(spiceinit, folder / ".spiceinit")

    jobs = {}
    for corner in arguments.corners:
        for clock_level in (0, 1):
            name = f"{arguments.cell}_{corner}_clock{clock_level}"
            (folder / f"{name}.cir").write_text(
                deck(arguments.cell, corner, clock_level, arguments.widths, arguments.resolution))
            jobs[name] = (corner, clock_level)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        futures = {pool.submit(simulate, folder, name): name for name in jobs}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            results[jobs[name]] = parse(future.result(), arguments.widths, name)

    # a corner's figure is the least depth over both clock levels and every width
    print(f"least dip on RESET_B that clears a stored 1 in {arguments.cell}, fraction of the supply")
    print(f"{'width ns':>9} " + " ".join(f"{corner + ' clk' + str(level):>11}"
                                        for corner in arguments.corners for level in (0, 1)))
    worst = {}
    for width in arguments.widths:
        cells = []
        for corner in arguments.corners:
            for level in (0, 1):
                depth = results[(corner, level)][round(width, 3)]
                cells.append(f"{'none' if depth is None else format(depth, '.3f'):>11}")
                if depth is not None:
                    worst[corner] = min(worst.get(corner, 1.0), depth)
        print(f"{width:9.2f} " + " ".join(cells))
    for corner in arguments.corners:
        least = worst.get(corner)
        print(f"least over widths, {corner}: {'none' if least is None else format(least, '.3f')}")


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as error:
        sys.exit(f"error: {error}")
