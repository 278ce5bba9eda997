import json
import os
import re
import sys

LANE_REPORT = os.environ.get("LANE_REPORT", "build/signoff/pcl_lane/report.json")
TOP_REPORT = os.environ.get("TOP_REPORT", "build/signoff/pcl_top/report.json")
PEAK_LIMIT_PCT = 2.4
SCALE = 1.25
SCALED_LIMIT_PCT = 3.0

# Lanes 0-1 hang on VDD at the top, lanes 2-3 on VDD_SW. The lane has one supply net, VDD, whatever
# rail feeds it, so its own drop adds to either top rail. The ground is common, and the lane's VSS
# drop adds to the top's.
RAILS = {"VDD": ("VDD", "VDD"), "VDD_SW": ("VDD_SW", "VDD"), "VSS": ("VSS", "VSS")}


def fail(item, text):
    print(f"ir_total: FAIL {item}: {text}")
    sys.exit(1)


def drops(path, design):
    """{net: drop in percent of the supply} from the check ir of a whole sign-off run."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail("report", f"{path} can't be read ({error})")
    if report.get("top") != design:
        fail("report", f"{path} is a report of {report.get('top')}, not {design}")
    if report.get("early"):
        fail("report", f"{path} is an early run, which has no IR")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail("report", f"{path} has no check ir")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        parts = re.match(r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % \(at most ", item.get("text", ""))
        if item.get("status") == "error" or not parts:
            fail("report", f"{path}: drop/{net} has no figure ({item.get('text', '')!r})")
        found[net] = float(parts[1])
    return found


def main():
    lane = drops(LANE_REPORT, "pcl_lane")
    top = drops(TOP_REPORT, "pcl_top")

    # SUM PER RAIL
    totals = {}
    for rail, (top_net, lane_net) in RAILS.items():
        if top_net not in top:
            fail("report", f"{TOP_REPORT} gives no drop for {top_net}")
        if lane_net not in lane:
            fail("report", f"{LANE_REPORT} gives no drop for {lane_net}")
        totals[rail] = (top[top_net], lane[lane_net], top[top_net] + lane[lane_net])

    words = "; ".join(
        f"{rail} {total:.2f}% at peak ({top_part:.2f}% top + {lane_part:.2f}% lane), {SCALE * total:.2f}% at {SCALE} x peak"
        for rail, (top_part, lane_part, total) in totals.items())
    limits = f"limit {PEAK_LIMIT_PCT}% at peak, {SCALED_LIMIT_PCT}% at {SCALE} x peak"
    if any(total > PEAK_LIMIT_PCT or SCALE * total > SCALED_LIMIT_PCT for _, _, total in totals.values()):
        fail("drop", f"{words}; {limits}")
    print(f"ir_total: PASS {words}; {limits}")


try:
    main()
except (KeyError, TypeError, AttributeError, ValueError) as error:
    fail("report", f"a report is not laid out as expected ({error!r})")
