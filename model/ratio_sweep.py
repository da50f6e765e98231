# ============================================================================
# ratio_sweep.py : workload figure of the testbench against compression ratio
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

import gen_cases
import workload

NOISE = (0.0, 0.005, 0.01, 0.015, 0.02, 0.025, 0.03, 0.035, 0.04, 0.05, 0.06, 0.08, 0.10, 0.15, 0.20)
GOAL = 6000.0
FIGURE = re.compile(r"^FIGURE egress_bytes_per_kcycle (\d+)\s*$", re.MULTILINE)
RATIO = re.compile(r"^WORKLOAD compression ratio ([0-9.]+)", re.MULTILINE)


# ----------------------------------------------------------------------------
# One point: the workload case with random bytes mixed in, then the bench
# ----------------------------------------------------------------------------

def write_case(directory, noise, seed):
    stream = gen_cases.Stream(1)
    packets = workload.build(seed=seed, noise=noise)
    for flow, _, payload in packets:
        stream.raw(flow, payload, 0)
    totals = workload.figures(packets)
    stats = [totals["output"], totals["input"], totals["packets"], totals["warmup"],
             totals["warmup_output"], round(1000 * totals["ratio"]),
             round(1000 * totals["literal_share"]), round(1000 * totals["mean_match"]),
             round(1000 * totals["past_start_per_packet"])]
    files, _ = gen_cases.render(stream, stats)
    os.makedirs(directory, exist_ok=True)
    for kind, text in files.items():
        with open(os.path.join(directory, "workload.%s.hex" % kind), "w") as handle:
            handle.write(text)
    return totals


def run_bench(bench, directory, log_path):
    # Runs from the checkout, as the bench's other runs do
    command = [bench, "+test=workload", "+cases=%s" % directory, "+period_ns=8.51"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)
    # Verilator's own report lines, which start with "- ", follow the verdict
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    if result.returncode != 0 or not lines or lines[-1].strip() != "BENCH PASS" \
            or "BENCH FAIL" in result.stdout or "%Error" in result.stdout + result.stderr:
        verdicts = [line for line in lines if line.startswith("BENCH")]
        raise RuntimeError("bench run in %s did not pass (%s), see %s"
                           % (directory, verdicts[-1] if verdicts else "no verdict", log_path))
    figure = FIGURE.search(result.stdout)
    ratio = RATIO.search(result.stdout)
    if figure is None or ratio is None:
        raise RuntimeError("bench run in %s printed no figure, see %s" % (directory, log_path))
    return int(figure.group(1)), float(ratio.group(1))


# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

def lowest_ratio(points, goal):
    # Lowest ratio above which every point meets the goal, between the last
    # point that meets it and the one below
    points = sorted(points)
    held = None
    for index in range(len(points) - 1, -1, -1):
        if points[index][1] < goal:
            break
        held = index
    if held is None:
        return None
    ratio, value = points[held]
    if held == 0:
        return ratio
    below_ratio, below_value = points[held - 1]
    return below_ratio + (goal - below_value) / (value - below_value) * (ratio - below_ratio)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="the built testbench binary")
    parser.add_argument("--directory", required=True, help="folder for the cases and logs")
    parser.add_argument("--noise", type=float, nargs="*", default=list(NOISE),
                        help="share of record bytes replaced by random bytes")
    parser.add_argument("--seed", type=int, default=workload.SEED, help="workload seed")
    arguments = parser.parse_args()

    print("%-6s %8s %8s %8s" % ("noise", "ratio", "literal", "figure"))
    points = []
    for noise in arguments.noise:
        directory = os.path.join(arguments.directory, "seed_%d_noise_%.3f" % (arguments.seed, noise))
        totals = write_case(directory, noise, arguments.seed)
        figure, ratio = run_bench(arguments.bench, directory, os.path.join(directory, "workload.log"))
        if abs(ratio - totals["ratio"]) > 0.001:
            raise RuntimeError("bench ratio %.3f differs from the model's %.3f" % (ratio, totals["ratio"]))
        points.append((ratio, figure))
        print("%-6.3f %8.3f %8.3f %8d" % (noise, ratio, totals["literal_share"], figure))
        sys.stdout.flush()

    # The figure scatters from one mix to the next, so the lowest ratio that
    # meets the goal and the highest one that misses it are given as well
    lowest = lowest_ratio(points, GOAL)
    if lowest is None:
        print("%.0f is not met at the highest ratio" % GOAL)
        return 1
    print("%.0f holds at every point down to a compression ratio of about %.2f" % (GOAL, lowest))
    met = [point for point in points if point[1] >= GOAL]
    missed = [point for point in points if point[1] < GOAL]
    print("lowest ratio that meets %.0f: %.3f (%d), highest that misses it: %s" % (
        GOAL, min(met)[0], min(met)[1],
        "%.3f (%d)" % max(missed) if missed else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
