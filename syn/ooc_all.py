#!/usr/bin/env python3
# Out-of-context timing of every unit on two seeds
import argparse
import os
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import COMMON, ROOT, UNITS, synth_command  # noqa: E402

# Unit, top module, target in MHz: about a third above the unit's clock
TARGETS = [
    ("link", "link_core", 164),
    ("timer", "radio_timer", 164),
    ("frontend", "frontend", 164),
    ("fft_combiner", "fft_combiner", 164),
    ("fronthaul", "fronthaul_framer", 164),
    ("fronthaul", "fronthaul_tx_mac", 167),
    ("fronthaul", "fronthaul_rx_mac", 167),
    ("control", "control", 82),
    ("variant_a", "estimator", 164),
    ("variant_a", "symbol_buffer", 164),
    ("variant_a", "solver", 123),
]


def files_of(unit):
    if unit == "fft_combiner":
        return COMMON + UNITS["fft"]["files"] + UNITS["combiner"]["files"] + ["syn/ooc/fft_combiner.sv"]
    return COMMON + UNITS[unit]["files"]


def run(job):
    unit, top, target, seed, build, time_limit = job
    out = os.path.join(build, f"{top}_s{seed}")
    # Stop a run whose placer does not converge, with its own process group only,
    # and count it as a miss
    environment = dict(os.environ, ULC_SYNTH=synth_command(unit, top))
    process = subprocess.Popen(["bash", "syn/ooc.sh", out, top, str(target), str(seed)] + files_of(unit),
                               cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True, env=environment)
    try:
        output, _ = process.communicate(timeout=time_limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        output, _ = process.communicate()
        return job, 124, output + f"ooc: stopped after {time_limit} s\n"
    return job, process.returncode, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", default="1,2")
    parser.add_argument("--units", help="time only these unit tops, comma separated")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "ooc"))
    parser.add_argument("--table", help="write a Markdown table here")
    parser.add_argument("--time-limit", type=int, default=2400, help="seconds before a run is stopped")
    args = parser.parse_args()

    chosen = args.units.split(",") if args.units else [top for _, top, _ in TARGETS]
    unknown = set(chosen) - {top for _, top, _ in TARGETS}
    if unknown:
        sys.exit(f"ooc: unknown unit tops {', '.join(sorted(unknown))}")
    jobs = [(unit, top, target, int(seed), args.build, args.time_limit)
            for unit, top, target in TARGETS if top in chosen for seed in args.seeds.split(",")]
    rows = []
    failed = 0
    with ThreadPoolExecutor(args.jobs) as pool:
        for (unit, top, target, seed, _, _), code, output in pool.map(run, jobs):
            fmax = [line for line in output.splitlines() if line.startswith("fmax:")]
            use = {line.split()[1]: line.split()[2] for line in output.splitlines() if line.startswith("use:")}
            if code != 0 or not fmax:
                failed += 1
            print(f"ooc: {top} seed {seed}: {'met' if code == 0 else 'FAILED'}", flush=True)
            for line in output.splitlines():
                if line.startswith(("ooc: stopped", "ooc: nextpnr failed")):
                    print(f"  {line}")
            for line in fmax or ["fmax: no figures"]:
                print(f"  {line}")
            worst = min((float(line.split()[2]) for line in fmax), default=0.0)
            rows.append((top, seed, target, worst, "met" if code == 0 else "missed",
                         use.get("TRELLIS_COMB", "-"), use.get("TRELLIS_FF", "-"),
                         use.get("DP16KD", "0"), use.get("MULT18X18D", "0")))

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("| Unit top | Seed | Target (MHz) | Slowest clock (MHz) | Result | LUTs | FFs | EBR | Multipliers |\n")
            handle.write("|---|---|---|---|---|---|---|---|---|\n")
            for row in rows:
                handle.write("| {} | {} | {} | {:.1f} | {} | {} | {} | {} | {} |\n".format(*row))
    print(f"ooc: {len(jobs) - failed} met, {failed} missed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
