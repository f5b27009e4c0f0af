#!/usr/bin/env python3
"""Static IR drop shared between the partition and the top."""

import argparse
import json
import re
import sys

DROP = re.compile(r"^\s*([\d.]+)\s*%")


def rail_drops(path):
    """Read the worst drop of each supply net from a sign-off report."""
    with open(path) as report_file:
        report = json.load(report_file)
    if "ir" in report.get("not_run", []):
        raise ValueError(f"{path}: the IR check was not run")
    check = report["checks"]["ir"]
    drops = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item["text"])
        if not match:
            raise ValueError(f"{path}: can't read '{item['text']}'")
        drops[item["name"].split("/", 1)[1]] = float(match.group(1))
    figure = check["figures"]["ir_drop_pct"]["value"]
    if not drops or abs(max(drops.values()) - figure) > 0.01:
        raise ValueError(f"{path}: rails {drops} disagree with ir_drop_pct {figure}")
    return report["name"], drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="sign-off report of the partition")
    parser.add_argument("--top", required=True, help="sign-off report of the top")
    parser.add_argument("--partition-share", type=float, default=1.0, help="percent of the supply")
    parser.add_argument("--top-share", type=float, default=2.0, help="percent of the supply")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, both levels together")
    args = parser.parse_args()

    levels = {}
    for level, path in (("partition", args.partition), ("top", args.top)):
        print(f"ir share: reading {path}")
        try:
            levels[level] = rail_drops(path)
        except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
            print(f"ir share: {type(error).__name__}: {error}")
            print("IR SHARE FAIL")
            return 1

    partition_name, partition = levels["partition"]
    top_name, top = levels["top"]
    failed = 0
    if partition_name.rsplit("-", 1)[-1] != top_name.rsplit("-", 1)[-1]:
        print(f"ir share: {partition_name} and {top_name} are of different revisions")
        failed += 1
    print(f"  {'rail':6} {partition_name:>14} {top_name:>14} {'sum':>8}")
    for rail in sorted(set(partition) | set(top)):
        if rail not in partition or rail not in top:
            print(f"  {rail}: found in one level only")
            failed += 1
            continue
        total = partition[rail] + top[rail]
        verdicts = []
        if partition[rail] > args.partition_share:
            verdicts.append(f"partition over {args.partition_share:g}%")
        if top[rail] > args.top_share:
            verdicts.append(f"top over {args.top_share:g}%")
        if total > args.limit:
            verdicts.append(f"sum over {args.limit:g}%")
        failed += bool(verdicts)
        print(f"  {rail:6} {partition[rail]:13.3f}% {top[rail]:13.3f}% {total:7.3f}%  {', '.join(verdicts) or 'ok'}")

    print(f"{len(set(partition) | set(top)) - failed} passed, {failed} failed")
    print("IR SHARE PASS" if failed == 0 else "IR SHARE FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
