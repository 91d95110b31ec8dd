"""Flow against sign-off: the 20 worst setup endpoints and slews at ss in func, and the core clock's
earliest and latest sinks, each timed on the flow's extraction and on the sign-off's."""
import os
import re
import subprocess
import sys

AIM_NS = 0.030
AIM_SHARE = 0.03


def fail(message):
    print(f"correlation: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def worst_setup(report, count):
    """Endpoints of setup paths (Path Type: max) with their slack, worst first"""
    ends = {}
    for block in read(report).split("Startpoint:")[1:]:
        endpoint = re.search(r"^Endpoint: (\S+)", block, re.M)
        kind = re.search(r"^Path Type: (\S+)", block, re.M)
        check = re.search(r"\((\S+) check against", block)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (endpoint and kind and slack):
            fail(f"{report}: a path without endpoint, type or slack")
        if kind.group(1) != "max" or (check and check.group(1) != "setup"):
            continue
        pin = endpoint.group(1)
        data_pin = re.findall(r"\s(\S+/\S+|\S+) \((?:sky130\w+|out)\)\s*$", block.split("data arrival time")[0], re.M)
        name = data_pin[-1] if data_pin else pin
        ends.setdefault(name, float(slack.group(1)))
    if len(ends) < count:
        fail(f"{report}: {len(ends)} setup endpoints, {count} wanted")
    return sorted(ends.items(), key=lambda item: item[1])[:count]


def worst_slews(report, count):
    slews = {}
    for line in read(report).splitlines():
        match = re.match(r"^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)", line)
        if match:
            slews[match.group(1)] = max(slews.get(match.group(1), 0.0), float(match.group(3)))
    if len(slews) < count:
        fail(f"{report}: {len(slews)} slews, {count} wanted")
    return sorted(slews.items(), key=lambda item: -item[1])[:count]


def run_openroad(script, environment, log, allowed=(0,)):
    """The clock report exits 1 on a missed target, after writing its table"""
    report = environment["REPORT"]
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as handle:
        status = subprocess.call(["openroad", "-exit", "-no_init", "-threads", "1", script],
                                 env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT)
    if status not in allowed or not os.path.isfile(report):
        fail(f"{script} exited {status}, see {log}")


def clock_rows(report):
    for line in read(report).splitlines():
        words = line.split()
        if words and words[0] == "core_clk":
            return float(words[5]), float(words[6])
    fail(f"{report}: no core_clk row")


def judge(flow, signoff):
    difference = flow - signoff
    within = abs(difference) <= AIM_NS or abs(difference) <= AIM_SHARE * abs(signoff)
    return difference, "" if within else "outside"


def main():
    if len(sys.argv) != 6:
        fail("usage: correlation.py DEF FLOW_SPEF SIGNOFF_DIR WORK_DIR TABLE")
    def_path, flow_spef, signoff_dir, work, table = sys.argv[1:]
    os.makedirs(work, exist_ok=True)
    timing = os.path.join(signoff_dir, "timing", "func", "ss_100C_1v60")
    signoff_spef = os.path.join(signoff_dir, "parasitics", "ss_100C_1v60.spef")
    for path in (def_path, flow_spef, signoff_spef):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    setups = worst_setup(os.path.join(timing, "setup.rpt"), 20)
    slews = worst_slews(os.path.join(timing, "max_slew.rpt"), 20)
    listing = os.path.join(work, "items.tsv")
    with open(listing, "w") as handle:
        for name, _ in setups:
            handle.write(f"setup\t{name}\n")
        for name, _ in slews:
            handle.write(f"slew\t{name}\n")

    common = {"DEF": def_path, "MODE": "func", "CORNER": "ss"}
    flow_values = os.path.join(work, "flow.tsv")
    run_openroad("scripts/correlation.tcl", {**common, "SPEF": flow_spef, "LIST": listing, "REPORT": flow_values},
                 os.path.join(work, "flow.log"))
    measured = {}
    for line in read(flow_values).splitlines():
        kind, name, value = line.split("\t")
        measured[(kind, name)] = float(value)

    clocks = {}
    for label, spef in (("flow", flow_spef), ("signoff", signoff_spef)):
        report = os.path.join(work, f"clock_{label}.rpt")
        run_openroad("scripts/clock_report.tcl", {**common, "SPEF": spef, "REPORT": report},
                     os.path.join(work, f"clock_{label}.log"), allowed=(0, 1))
        clocks[label] = clock_rows(report)

    rows = []
    for kind, items in (("setup", setups), ("slew", slews)):
        for name, signoff in items:
            if (kind, name) not in measured:
                fail(f"no flow value for {kind} {name}")
            flow = measured[(kind, name)]
            difference, flag = judge(flow, signoff)
            rows.append((f"{kind} slack" if kind == "setup" else "slew", name, flow, signoff, difference, flag))
    for index, label in enumerate(("earliest", "latest")):
        flow = clocks["flow"][index]
        signoff = clocks["signoff"][index]
        difference, flag = judge(flow, signoff)
        rows.append(("core_clk latency", f"{label} sink", flow, signoff, difference, flag))

    outside = sum(1 for row in rows if row[5])
    with open(table, "w") as handle:
        handle.write(f"{'item':<18} {'pin':<60} {'flow':>9} {'signoff':>9} {'diff':>8}\n")
        for kind, name, flow, signoff, difference, flag in rows:
            handle.write(f"{kind:<18} {name[-60:]:<60} {flow:9.4f} {signoff:9.4f} {difference:8.4f} {flag}\n")
        handle.write(f"{len(rows) - outside} of {len(rows)} within {AIM_SHARE:.0%} or {AIM_NS * 1000:.0f} ps\n")
    print(read(table))


if __name__ == "__main__":
    main()
