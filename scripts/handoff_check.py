#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

failures = 0


def verdict(passed, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} handoff check: {text}")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checksum_or_none(path):
    return checksum(path) if os.path.isfile(path) else None


def read_manifest(folder):
    path = os.path.join(folder, "MANIFEST")
    header = {}
    rows = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "database" and len(words) == 3:
                header["database"] = words[1:]
            elif len(words) >= 3 and re.fullmatch(r"[0-9a-f]{64}", words[1]):
                rows[words[0]] = words[1]
    if "database" not in header or not rows:
        raise ValueError(f"{path} has no database line or no file rows")
    return header, rows


# [files] of a sign-off configuration, with its [vars] and the -D values
def signoff_files(path, overrides):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    variables = dict(config.get("vars", {}))
    variables.update(overrides)
    files = {}
    for key, value in config.get("files", {}).items():
        for name, setting in variables.items():
            value = value.replace(f"${name}", setting)
        files[key] = value
    return files


def report_inputs(path):
    with open(path) as stream:
        return json.load(stream).get("inputs", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--lane-toml", required=True)
    parser.add_argument("--top-toml", required=True)
    parser.add_argument("-D", dest="defines", action="append", default=[])
    parser.add_argument("--lane-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--lane-views", required=True)
    parser.add_argument("--top-logs", required=True)
    parser.add_argument("--corners", default="slow typ fast")
    arguments = parser.parse_args()
    overrides = dict(define.split("=", 1) for define in arguments.defines)
    corners = arguments.corners.split()

    levels = {}
    for level in ("ct_lane", "ct_top"):
        folder = os.path.join(arguments.handoff, level)
        try:
            levels[level] = read_manifest(folder)
        except (OSError, ValueError) as error:
            verdict(False, f"{level}: {error}")
            continue

        # every handed-off file as its manifest row
        header, rows = levels[level]
        changed = [name for name, digest in rows.items()
                   if checksum_or_none(os.path.join(folder, name)) != digest]
        verdict(not changed, f"{level}: {len(rows) - len(changed)} of {len(rows)} files as listed in MANIFEST"
                + (f", changed or missing: {' '.join(changed)}" if changed else ""))

    if len(levels) != 2:
        return

    lane_views = {"ct_lane.lef": os.path.join(arguments.lane_views, "ct_lane.lef")}
    for corner in corners:
        lane_views[f"ct_lane_{corner}.lib"] = os.path.join(arguments.lane_views, f"ct_lane_{corner}.lib")

    for level, toml, report in (("ct_lane", arguments.lane_toml, arguments.lane_report),
                                ("ct_top", arguments.top_toml, arguments.top_report)):
        header, rows = levels[level]
        database, database_digest = header["database"]
        files = signoff_files(toml, overrides)

        # the database that the level's sign-off reads
        odb = files.get("odb")
        digest = checksum_or_none(odb) if odb else None
        verdict(digest == database_digest,
                f"{level}: hand-off database {database} against the sign-off's {odb}"
                + ("" if digest else " (not readable)"))
        gds = files.get("gds")
        verdict(gds is not None and checksum_or_none(gds) == rows.get(f"{level}.gds"),
                f"{level}: {level}.gds against the sign-off's {gds}")

        # what the sign-off recorded as read
        try:
            inputs = report_inputs(report)
        except (OSError, ValueError) as error:
            verdict(False, f"{level}: no sign-off record of its inputs ({error})")
            continue
        verdict(inputs.get(odb) == database_digest, f"{level}: database checksum recorded in {report}")
        if level == "ct_top":
            for name in lane_views:
                recorded = [digest for path, digest in inputs.items() if path.endswith("/" + name)]
                handed = levels["ct_lane"][1].get(name)
                verdict(bool(recorded) and all(digest == handed for digest in recorded),
                        f"ct_top: sign-off read the handed-off {name}" if recorded else
                        f"ct_top: sign-off records no {name}")

    # the lane views the top's flow is given
    lane_rows = levels["ct_lane"][1]
    for name, path in lane_views.items():
        verdict(checksum_or_none(path) == lane_rows.get(name), f"LANE_VIEWS {path} is the handed-off {name}")

    # the lane Liberty named in the logs of the top's flow stages
    read = set()
    if os.path.isdir(arguments.top_logs):
        for entry in sorted(os.listdir(arguments.top_logs)):
            if not re.fullmatch(r"[1-6]_\w+\.log", entry):
                continue
            with open(os.path.join(arguments.top_logs, entry), errors="replace") as stream:
                for line in stream:
                    match = re.match(r"read_liberty\s.*?(\S*/ct_lane_(\w+)\.lib)\s*$", line)
                    if match:
                        read.add((match.group(1), match.group(2)))
    verdict(bool(read), f"the top's flow logs in {arguments.top_logs} name the lane Liberty they read")
    for path, corner in sorted(read):
        digest = checksum_or_none(path)
        verdict(digest is not None and digest == lane_rows.get(f"ct_lane_{corner}.lib"),
                f"the top's flow read {path}, " + ("the handed-off view" if digest == lane_rows.get(f"ct_lane_{corner}.lib")
                                                   else "which is not readable" if digest is None
                                                   else "which differs from the handed-off view"))


if __name__ == "__main__":
    main()
    if failures:
        print(f"FAIL handoff check: {failures} mismatches")
        sys.exit(1)
    print("PASS handoff check")
