#!/usr/bin/env python3
"""Content stamps for the flow's steps (flow/flow.mk)."""

import argparse
import datetime
import glob
import hashlib
import json
import os
import subprocess
import sys

CURRENT, STALE, ERROR = 0, 1, 2
TOOL_VERSION = {"openroad": ["openroad", "-version"], "yosys": ["yosys", "-V"], "klayout": ["klayout", "-v"]}


class StampError(Exception):
    pass


def file_hash(path, memo={}):
    if path not in memo:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        memo[path] = digest.hexdigest()
    return memo[path]


def expand(pattern, root):
    """Files that a pattern names, relative to root where they lie inside it"""
    absolute = pattern if os.path.isabs(pattern) else os.path.join(root, pattern)
    matches = sorted(path for path in glob.glob(absolute) if os.path.isfile(path))
    if not matches:
        raise StampError(f"input {pattern}: no such file")
    names = []
    for path in matches:
        relative = os.path.relpath(path, root)
        names.append(path if relative.startswith("..") else relative)
    return names


def inputs(args):
    found = {}
    for pattern in args.input:
        for name in expand(pattern, args.root):
            path = name if os.path.isabs(name) else os.path.join(args.root, name)
            found[name] = file_hash(path)
    return found


def settings(args):
    found = {}
    for item in args.setting:
        name, equals, value = item.partition("=")
        if not equals or not name:
            raise StampError(f"setting '{item}' is not NAME=VALUE")
        found[name] = " ".join(value.split())
    for item in args.digest:
        name, equals, patterns = item.partition("=")
        if not equals or not patterns.split():
            raise StampError(f"digest '{item}' is not NAME=GLOB...")
        digest = hashlib.sha256()
        for pattern in patterns.split():
            for path in expand(pattern, args.root):
                digest.update(f"{path} {file_hash(path)}\n".encode())
        found[name] = digest.hexdigest()
    for tool in args.tool:
        if tool not in TOOL_VERSION:
            raise StampError(f"tool {tool}: no version command known")
        try:
            run = subprocess.run(TOOL_VERSION[tool], capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as failure:
            raise StampError(f"tool {tool}: {failure}")
        version = " ".join(run.stdout.split())
        if run.returncode != 0 or not version:
            raise StampError(f"tool {tool}: '{' '.join(TOOL_VERSION[tool])}' gave no version")
        found[tool] = version
    return found


def results(names, folder):
    return {name: file_hash(os.path.join(folder, name)) if os.path.isfile(os.path.join(folder, name))
            else None for name in names}


def stamp_path(args):
    return os.path.join(args.stamps, args.step + ".json")


def load_stamp(args):
    path = stamp_path(args)
    if not os.path.exists(path):
        return None
    try:
        with open(path) as handle:
            stamp = json.load(handle)
    except (OSError, ValueError) as failure:
        raise StampError(f"stamp {path} cannot be read ({failure}); remove it to rerun {args.step}")
    for key in ("inputs", "settings", "reads", "writes"):
        if not isinstance(stamp.get(key), dict):
            raise StampError(f"stamp {path} has no '{key}' table; remove it to rerun {args.step}")
    return stamp


def compare(kind, recorded, present):
    reasons = []
    for name in sorted(set(recorded) | set(present)):
        if name not in present:
            reasons.append(f"{kind} {name} dropped")
        elif name not in recorded:
            reasons.append(f"{kind} {name} added")
        elif recorded[name] != present[name]:
            if kind == "setting" and len(recorded[name]) < 40 and len(present[name]) < 40:
                before, after = recorded[name] or "''", present[name] or "''"
                reasons.append(f"setting {name} {before} -> {after}")
            else:
                reasons.append(f"{kind} {name} changed")
    return reasons


def stale_reasons(args, stamp):
    present_inputs, present_settings = inputs(args), settings(args)
    reasons = [f"follows {step}" for step in args.after]
    if stamp is None:
        return reasons + ["no stamp"]
    reasons += compare("input", stamp["inputs"], present_inputs)
    reasons += compare("setting", stamp["settings"], present_settings)
    for name, digest in results(args.reads, args.results).items():
        if digest is None:
            reasons.append(f"reads {name}, which is missing")
        elif stamp["reads"].get(name) != digest:
            reasons.append(f"reads {name}, which changed")
    for name in args.writes:
        if name not in stamp["writes"]:
            reasons.append(f"result {name} not stamped")
    for name, digest in results(stamp["writes"], args.results).items():
        if digest is None:
            reasons.append(f"result {name} missing")
        elif digest != stamp["writes"][name]:
            reasons.append(f"result {name} changed since it was stamped")
    return reasons


def check(args):
    stamp = load_stamp(args)
    reasons = stale_reasons(args, stamp)
    if reasons:
        shown = reasons[:6] + ([f"and {len(reasons) - 6} more"] if len(reasons) > 6 else [])
        print(f"{args.step:<11} stale: {'; '.join(shown)}")
        return STALE
    print(f"{args.step:<11} current ({stamp['how']} {stamp['when']})")
    return CURRENT


def write_stamp(args, how):
    written = results(args.writes, args.results)
    missing = [name for name, digest in written.items() if digest is None]
    if missing:
        raise StampError(f"{args.step} left no {', '.join(missing)} in {args.results}")
    missing = [name for name, digest in results(args.reads, args.results).items() if digest is None]
    if missing:
        raise StampError(f"{args.step} read {', '.join(missing)}, which is missing")
    stamp = {
        "step": args.step,
        "how": how,
        "when": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
        "inputs": inputs(args),
        "settings": settings(args),
        "reads": results(args.reads, args.results),
        "writes": written,
    }
    os.makedirs(args.stamps, exist_ok=True)
    temporary = stamp_path(args) + ".new"
    with open(temporary, "w") as handle:
        json.dump(stamp, handle, indent=1, sort_keys=True)
        handle.write("\n")
    os.replace(temporary, stamp_path(args))
    print(f"{args.step:<11} stamped ({how})")
    return CURRENT


def commit(args):
    return write_stamp(args, "run")


# Adoption trusts that the results present came from the inputs present. It stamps only
# steps that have no stamp, so it never hides a change behind an existing stamp.
def adopt(args):
    if load_stamp(args) is not None:
        print(f"{args.step:<11} already stamped, left as it is")
        return CURRENT
    if any(digest is None for digest in results(args.writes, args.results).values()):
        print(f"{args.step:<11} has no complete results, not adopted")
        return STALE
    return write_stamp(args, "adopted")


def main():
    parser = argparse.ArgumentParser(description="Content stamps for the flow's steps")
    parser.add_argument("action", choices=["check", "commit", "adopt"])
    parser.add_argument("step")
    parser.add_argument("--root", required=True, help="project folder; inputs are named from it")
    parser.add_argument("--results", required=True, help="folder of the flow's results")
    parser.add_argument("--stamps", required=True, help="folder of the stamps")
    parser.add_argument("--input", action="append", default=[], help="file or glob that the step reads")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE that changes the result")
    parser.add_argument("--digest", action="append", default=[], help="NAME=GLOB... hashed as one setting")
    parser.add_argument("--tool", action="append", default=[], help="tool whose version is a setting")
    parser.add_argument("--reads", action="append", default=[], help="result of an earlier step")
    parser.add_argument("--writes", action="append", default=[], help="result of this step")
    parser.add_argument("--after", action="append", default=[], help="earlier step that is stale")
    args = parser.parse_args()
    args.root = os.path.abspath(args.root)
    try:
        return {"check": check, "commit": commit, "adopt": adopt}[args.action](args)
    except (StampError, OSError) as failure:
        print(f"stamp: {args.step}: {failure}", file=sys.stderr)
        return ERROR


if __name__ == "__main__":
    sys.exit(main())
