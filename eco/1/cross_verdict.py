import argparse
import json
import os
import re
import sys

FLAT_RUN = "test=flat"
PIXEL_ERROR = re.compile(r"^ERROR at [0-9.]+ ns: pixel (\d+) \(row (\d+), column (\d+)\): "
                         r"out_data ([0-9a-f]{3}), expected ([0-9a-f]{3})$")
SUMMARY = re.compile(r"^(\w+): (\d+) errors, (\d+) output pixels checked, (\d+) input pixels taken$")


class Verdict(Exception):
    pass


def read_hex(path):
    if not os.path.isfile(path):
        raise Verdict(f"{path} is missing")
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_run(out, run):
    """Pixel errors and the summary line of one run's log."""
    path = os.path.join(out, "bench", f"run.{run}.log")
    if not os.path.isfile(path):
        raise Verdict(f"{run}: no log at {path}")
    errors = []
    summary = None
    verdict = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("ERROR"):
                match = PIXEL_ERROR.match(line)
                if not match:
                    raise Verdict(f"{run}: an error other than an output pixel: {line}")
                errors.append(match)
            elif SUMMARY.match(line):
                summary = SUMMARY.match(line)
            elif line in ("BENCH PASS", "BENCH FAIL"):
                verdict = line
    if verdict != "BENCH FAIL" or summary is None or not errors:
        raise Verdict(f"{run}: the log holds no BENCH FAIL with its errors and their count")
    return errors, summary


def judge(out, cases, changed_path):
    report_path = os.path.join(out, "report.json")
    if not os.path.isfile(report_path):
        raise Verdict(f"no report at {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    bench = report.get("checks", {}).get("bench")
    if report.get("verdict") != "FAIL" or not bench or bench.get("status") != "fail":
        raise Verdict(f"the bench did not fail (verdict {report.get('verdict')})")

    failed = []
    for item in bench["items"]:
        if item["status"] == "pass":
            continue
        if not item["name"].startswith("run/") or not item["text"].startswith("BENCH FAIL, after: ERROR"):
            raise Verdict(f"{item['name']} failed otherwise than on an error line: {item['text']}")
        failed.append(item)
    runs = [item["name"][len("run/"):] for item in failed]
    if FLAT_RUN not in runs:
        raise Verdict(f"{FLAT_RUN} passed")

    # The flat run must fail on exactly the pixels that the bucket rules set apart.
    changed = set(read_hex(changed_path))
    info = read_hex(os.path.join(cases, "flat_info.hex"))
    errors, summary = read_run(out, FLAT_RUN)
    for match in errors:
        if int(match.group(1)) not in changed:
            raise Verdict(f"{FLAT_RUN}: pixel {match.group(1)} differs, but its bucket is the same in both rules")
    count, checked = int(summary.group(2)), int(summary.group(3))
    if count != len(changed) or checked != info[3]:
        raise Verdict(f"{FLAT_RUN}: {count} errors in {checked} pixels checked, expected {len(changed)}"
                      f" in {info[3]}")

    for item, run in zip(failed, runs):
        first, summary = read_run(out, run)
        print(f"{run}: {summary.group(2)} errors, first: {first[0].group(0)}")
    print(f"CROSS CHECK PASS: {len(runs)} runs fail on output pixels alone, {FLAT_RUN} on its"
          f" {len(changed)} changed pixels")


def main():
    parser = argparse.ArgumentParser(description="Judge a bench that mixes releases 1.0 and 1.1")
    parser.add_argument("out", help="the signoff run's --out folder")
    parser.add_argument("cases", help="the cases folder that the bench read")
    parser.add_argument("--changed", help="list of changed pixels, flat_changed.hex of the cases by default")
    args = parser.parse_args()
    try:
        judge(args.out, args.cases, args.changed or os.path.join(args.cases, "flat_changed.hex"))
    except (Verdict, OSError, ValueError, KeyError) as problem:
        print(f"CROSS CHECK FAIL: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
