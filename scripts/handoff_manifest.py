#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys
import tempfile

LEVELS = ("pcl_lane", "pcl_top")
FIGURES = ("setup_slack_ns", "hold_slack_ns")


def fail(item, text):
    print(f"handoff_manifest: FAIL {item}: {text}")
    sys.exit(1)


def expected_files(modes, corners):
    """{hand-off path: what it is}, for both levels."""
    files = {}
    for level in LEVELS:
        files[f"{level}/{level}.gds"] = "layout"
        files[f"{level}/{level}.lef"] = "abstract"
        for corner in corners:
            files[f"{level}/{level}_{corner}.lib"] = f"timing {corner}"
        files[f"{level}/{level}.v"] = "netlist"
        files[f"{level}/{level}.spef"] = f"parasitics {' '.join(corners)}"
        for mode in modes:
            files[f"{level}/{level}_{mode}.sdc"] = f"constraints {mode}"
        files[f"{level}/{level}.pins"] = "pin order"
    files["pcl_top/pcl_top.upf"] = "power intent"
    files["pcl_top/pcl_top_bumps.csv"] = "bump map"
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    try:
        result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True)
    except OSError as error:
        fail("commit", f"git can't be run ({error})")
    if result.returncode != 0:
        fail("commit", f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


# SPOILED INPUTS
# A case names what it spoils, one a line: 'empty FILE', 'missing FILE' or 'substitute FILE PATH' for a
# hand-off file, and 'report LEVEL PATH' or 'database LEVEL PATH' for a level's run. Only the paths
# read are changed, and nothing on disk.
def spoil(case, paths, reports, databases, scratch):
    with open(case) as stream:
        lines = [line.split() for line in stream if line.strip() and not line.startswith("#")]
    for words in lines:
        if words[0] == "empty" and len(words) == 2:
            paths[words[1]] = os.path.join(scratch, "empty")
            open(paths[words[1]], "w").close()
        elif words[0] == "missing" and len(words) == 2:
            paths[words[1]] = os.path.join(scratch, "missing")
        elif words[0] == "substitute" and len(words) == 3:
            paths[words[1]] = words[2]
        elif words[0] == "report" and len(words) == 3 and words[1] in reports:
            reports[words[1]] = words[2]
        elif words[0] == "database" and len(words) == 3 and words[1] in databases:
            databases[words[1]] = words[2]
        else:
            fail("spoil", f"{case}: unknown line '{' '.join(words)}'")


def read_report(level, path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail("report", f"{level} report {path} can't be read ({error})")
    if not isinstance(report, dict):
        fail("report", f"{level} report {path} can't be read (no JSON object)")
    if report.get("top") != level:
        fail("report", f"{level} report {path} is a report of {report.get('top')}")
    if report.get("early"):
        fail("report", f"{level} report {path} is an early run")
    if report.get("not_run"):
        fail("report", f"{level} report {path} is a partial run, without {', '.join(report['not_run'])}")
    if report.get("verdict") not in ("PASS", "OPEN", "FAIL"):
        fail("report", f"{level} report {path} has no verdict of a whole run ({report.get('verdict')})")
    if not isinstance(report.get("inputs"), dict) or not report["inputs"]:
        fail("report", f"{level} report {path} lists no inputs")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--manifest")
    parser.add_argument("--lane-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--lane-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--spoil")
    args = parser.parse_args()
    corners = args.corners.split()
    files = expected_files(args.modes.split(), corners)
    reports = {"pcl_lane": args.lane_report, "pcl_top": args.top_report}
    databases = {"pcl_lane": args.lane_odb, "pcl_top": args.top_odb}

    # FILES HANDED OFF
    paths = {}
    for root, _, names in os.walk(args.handoff):
        for name in names:
            path = os.path.join(root, name)
            paths[os.path.relpath(path, args.handoff)] = path
    paths.pop("MANIFEST", None)
    scratch = tempfile.TemporaryDirectory()
    if args.spoil:
        spoil(args.spoil, paths, reports, databases, scratch.name)
    for name in files:
        if name not in paths or not os.path.isfile(paths[name]):
            fail("view", f"{name} is missing")
        if os.path.getsize(paths[name]) == 0:
            fail("view", f"{name} is empty")
    extra = sorted(set(paths) - set(files))
    if extra:
        fail("extra", f"{', '.join(extra)} is not a hand-off view")

    # SIGN-OFF RUNS
    runs = {level: read_report(level, reports[level]) for level in LEVELS}

    # CHECKOUT
    # Every tracked file that a sign-off run read must be the checkout's own, so that the SDC and the
    # tables handed off are the ones signed off.
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tracked = set(git("ls-files").splitlines())
    for level, report in runs.items():
        for name, digest in sorted(report["inputs"].items()):
            if name not in tracked:
                continue
            if not os.path.isfile(name) or sha256(name) != digest:
                fail("checkout", f"{name} is not the file that the {level} sign-off read")

    # SIGNED-OFF FILES
    # The GDS and the database of each level, and the lane views that the top was timed with, must be
    # the files that the sign-off runs read.
    read = {level: set(report["inputs"].values()) for level, report in runs.items()}
    for level, path in databases.items():
        if not os.path.isfile(path):
            fail("signed_off", f"{level} database {path} is missing")
        if sha256(path) not in read[level]:
            fail("signed_off", f"{level} database {path} is not the one that the {level} sign-off read")
    digests = {name: sha256(paths[name]) for name in files}
    needed = {f"{level}/{level}.gds": level for level in LEVELS}
    needed.update({name: "pcl_top" for name in files
                   if name.startswith("pcl_lane/") and name.endswith((".lef", ".lib"))})
    for name, level in needed.items():
        if digests[name] not in read[level]:
            fail("signed_off", f"{name} is not the file that the {level} sign-off read")

    # MANIFEST
    lines = [
        "# Generated by scripts/handoff_manifest.py in make handoff. Run make handoff again rather than editing it.",
        f"# collected in the checkout at commit {commit}, "
        + (f"tree dirty ({len(changed)} {'path' if len(changed) == 1 else 'paths'} changed or untracked)" if changed else "tree clean")
        + ". The databases are tied to their sign-off runs by sha256, not by commit.",
    ]
    for level in LEVELS:
        report = runs[level]
        signed = "signed off" if report["verdict"] == "PASS" else "not signed off"
        figures = report.get("figures") or {}
        shown = ", ".join(f"{name} {figures[name]}" for name in FIGURES if name in figures) or "no slack figures"
        lines.append(f"# {level}: SIGNOFF {report['verdict']} ({signed}), signoff {report.get('version')}, "
                     f"report {reports[level]} sha256 {sha256(reports[level])}")
        lines.append(f"# {level}: database {databases[level]} sha256 {sha256(databases[level])}, {shown} from that report")
    lines.append("# SPEF: the kit has one set of extraction rules (rcx_patterns.rules), so each level has one SPEF, "
                 f"which serves the {', '.join(corners)} timing corners.")
    lines.append("# SDC: one a mode, written by write_sdc from the final database with propagated clocks.")
    lines.append("# read_by_signoff names the sign-off runs whose inputs hold a file of the same sha256.")
    lines.append("file,view,bytes,sha256,read_by_signoff")
    for name in sorted(files):
        readers = " ".join(level for level in LEVELS if digests[name] in read[level]) or "none"
        lines.append(f"{name},{files[name]},{os.path.getsize(paths[name])},{digests[name]},{readers}")
    manifest = args.manifest or os.path.join(args.handoff, "MANIFEST")
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    verdicts = ", ".join(f"{level} SIGNOFF {runs[level]['verdict']}" for level in LEVELS)
    print(f"handoff_manifest: PASS {len(files)} files in {manifest}, {verdicts}")


main()
