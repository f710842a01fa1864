#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

DATABASE = ("final.odb", "final.def")
LOCAL_SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
ABSOLUTE_SOURCE = re.compile(r"^\s*source\s+(/\S+)\s*$")


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def sourced_files(sdc, local, external):
    """Every file that an SDC sources, followed down, split into files beside it and absolute paths."""
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        if not re.match(r"^\s*source\b", line):
            continue
        beside = LOCAL_SOURCE.match(line)
        absolute = ABSOLUTE_SOURCE.match(line)
        if beside:
            path = Path(sdc).parent / beside.group(1)
            if path not in local:
                local.append(path)
                sourced_files(path, local, external)
        elif absolute:
            if absolute.group(1) not in external:
                external.append(absolute.group(1))
        else:
            raise SystemExit(f"handoff: {sdc}:{number}: a source line that this script cannot follow: {line.strip()}")


def collect(options):
    build = Path(options.build) / options.level
    out = Path(options.out)
    record_path = build / "handoff.json"
    record = json.loads(record_path.read_text()) if record_path.is_file() else {}
    problems = []
    refused = set()

    database = {}
    for name in DATABASE:
        path = build / name
        if not path.is_file():
            raise SystemExit(f"handoff: {options.level} has no {path}")
        database[name] = sha256(path)

    # Each view is recorded when its step has written it, which its stamp shows. A view whose stamp is the recorded
    # one must still have the recorded content, or it was changed after the step.
    gds = Path(options.gds.split("=")[0])
    views = {}
    for spec in [options.gds] + options.view:
        file_name, stamp_name = spec.split("=")
        path = Path(file_name)
        stamp = Path(stamp_name)
        if not path.is_file():
            problems.append(f"{path}: missing")
            continue
        if not stamp.is_file():
            problems.append(f"{path}: its step left no stamp {stamp}, so the flow's last run did not write it")
            refused.add(path)
            continue
        digest = stamp.read_text().strip()
        content = sha256(path)
        entry = record.get(str(path))
        if entry and entry["stamp"] == digest and entry["sha256"] != content:
            problems.append(f"{path}: changed since its step wrote it (sha256 {content[:12]}, recorded "
                            f"{entry['sha256'][:12]})")
            refused.add(path)
            continue
        if not entry or entry["stamp"] != digest:
            entry = {"sha256": content, "stamp": digest, "database": database}
            record[str(path)] = entry
        views[path] = entry
    record_path.write_text(json.dumps(record, indent=2, sort_keys=True) + "\n")

    # The GDS's source database is the reference for every other view.
    reference = views[gds]["database"] if gds in views else None
    if reference and reference != database:
        problems.append(f"{gds}: written from another database than the current final.odb and final.def")
    for path, entry in views.items():
        if reference and entry["database"] != reference:
            problems.append(f"{path}: stale, written from another database than the GDS")
            refused.add(path)

    constraints = []
    external = []
    for sdc in options.sdc:
        if Path(sdc) not in constraints:
            constraints.append(Path(sdc))
        sourced_files(sdc, constraints, external)

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    manifest = {"level": options.level, "database": reference or database, "views": {}, "constraints": {},
                "external": {}}
    for path, entry in views.items():
        if path in refused:
            continue
        shutil.copyfile(path, out / path.name)
        manifest["views"][path.name] = {"from": str(path), "sha256": entry["sha256"], "database": entry["database"]}
    for path in constraints:
        shutil.copyfile(path, out / path.name)
        manifest["constraints"][path.name] = {"from": str(path), "sha256": sha256(path)}
    for path in external:
        if Path(path).is_file():
            manifest["external"][path] = sha256(path)
        else:
            problems.append(f"{path}: sourced by the constraints and missing")
    manifest["problems"] = problems
    (out / "manifest.json").write_text(json.dumps(manifest, indent=2, sort_keys=True) + "\n")
    return check_folder(out, [])


def check_folder(folder, expected):
    """Problems of a hand-off folder against its manifest."""
    manifest_path = Path(folder) / "manifest.json"
    if not manifest_path.is_file():
        return [f"{folder}: no manifest.json"]
    manifest = json.loads(manifest_path.read_text())
    problems = list(manifest.get("problems", []))
    for name in expected:
        if name not in manifest["views"]:
            problems.append(f"{folder}/{name}: not in the hand-off")
    for name, entry in manifest["views"].items():
        path = Path(folder) / name
        if not path.is_file():
            problems.append(f"{path}: missing")
        elif sha256(path) != entry["sha256"]:
            problems.append(f"{path}: its content is not the one recorded")
        if entry["database"] != manifest["database"]:
            problems.append(f"{path}: stale, written from another database than the GDS")
    for name, entry in manifest["constraints"].items():
        path = Path(folder) / name
        if not path.is_file() or sha256(path) != entry["sha256"]:
            problems.append(f"{path}: missing or not the recorded constraints")
    for path, digest in manifest["external"].items():
        if not Path(path).is_file() or sha256(path) != digest:
            problems.append(f"{path}: sourced by the constraints, missing or changed")
    return problems


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gather = commands.add_parser("collect")
    gather.add_argument("level")
    gather.add_argument("--build", required=True)
    gather.add_argument("--out", required=True)
    gather.add_argument("--gds", required=True, help="FILE=STAMP")
    gather.add_argument("--view", action="append", default=[], help="FILE=STAMP")
    gather.add_argument("--sdc", action="append", default=[])
    verify = commands.add_parser("check")
    verify.add_argument("folder")
    verify.add_argument("--expect", nargs="*", default=[])
    options = parser.parse_args()

    if options.command == "collect":
        problems = collect(options)
        name = options.level
    else:
        problems = check_folder(options.folder, options.expect)
        name = options.folder
    for problem in problems:
        print(f"handoff: {problem}")
    print(f"handoff of {name}: {'fail' if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
