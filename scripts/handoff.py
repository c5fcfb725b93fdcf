#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
VIEW_SCRIPT = ROOT / "scripts" / "top_views.tcl"
# Corner of each view and the prefix of its cell libraries in the flow
CORNERS = {"slow": "WC", "typical": "TC", "fast": "BC"}
# Sourced by both levels' SDC and installed with the signoff command
TOOL_FOLDERS = ("/opt/signoff/",)


class HandoffError(Exception):
    pass


def relative(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True)
    if commit.returncode != 0 or status.returncode != 0:
        raise HandoffError(f"git could not read the checkout: {(commit.stderr or status.stderr).strip()}")
    return commit.stdout.strip(), "dirty" if status.stdout.strip() else "clean"


# SDC AND WHAT IT SOURCES
# A file beside the SDC is shipped with it. A file of the signoff command stays out and is named
# in the manifest. Any other source line stops the hand-off, since it cannot be resolved here.
def sdc_closure(sdc):
    files = []
    tool_files = {}
    waiting = [Path(sdc)]
    while waiting:
        path = waiting.pop(0)
        if path in files:
            continue
        if not path.is_file():
            raise HandoffError(f"missing SDC {relative(path)}")
        files.append(path)
        for number, line in enumerate(path.read_text().splitlines(), 1):
            match = re.match(r"\s*source\s+(.+?)\s*$", line)
            if not match:
                continue
            argument = match.group(1)
            beside = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", argument)
            if beside:
                waiting.append(path.parent / beside.group(1))
            elif argument.startswith(TOOL_FOLDERS):
                if not Path(argument).is_file():
                    raise HandoffError(f"{relative(path)}:{number} sources {argument}, which is not installed")
                tool_files.setdefault(argument, path.name)
            else:
                raise HandoffError(f"{relative(path)}:{number}: cannot resolve 'source {argument}'")
    return files, tool_files


# The top's configuration stops without the partition's views, so PARTITION_VIEWS names them.
def flow_variable(name, config, partition_views):
    environment = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "--no-print-directory", "-s", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={config}",
                             f"PARTITION_VIEWS={partition_views}", f"print-{name}"],
                            capture_output=True, text=True, env=environment)
    match = re.search(rf"^{name}: (.*)$", result.stdout, re.M)
    if result.returncode != 0 or not match or not match.group(1).split():
        raise HandoffError(f"the flow gives no {name}: {result.stderr.strip()[-300:]}")
    files = match.group(1).split()
    for file in files:
        if not Path(file).is_file():
            raise HandoffError(f"{name} names {file}, which is missing")
    return files


def view_session(kind, output, database, libraries, spef, log):
    environment = dict(os.environ)
    environment.update({"VIEW_KIND": kind, "VIEW_OUTPUT": str(output), "VIEW_DATABASE": str(database),
                        "VIEW_LIB_FILES": " ".join(str(p) for p in libraries), "VIEW_SPEF": str(spef),
                        "VIEW_SDC": str(ROOT / "flow" / "cedaredge_rf" / "views.sdc")})
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", str(VIEW_SCRIPT)],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    if result.returncode != 0:
        tail = " / ".join(log.read_text(errors="replace").strip().splitlines()[-3:])
        return f"the {kind} view session exited {result.returncode} (log {relative(log)}): {tail}"
    if not output.is_file() or output.stat().st_size == 0:
        return f"the {kind} view session left {output.name} missing or empty (log {relative(log)})"
    return None


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of both levels from the final databases.")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--logs", default="build/logs/handoff")
    parser.add_argument("--partition-run", default="", help="run name of the partition's database")
    parser.add_argument("--top-run", default="", help="run name of the top's database")
    parser.add_argument("--jobs", type=int, default=2, help="view sessions at once")
    parser.add_argument("--partition-results", default="build/flow/results/asap7/rf_partition/eco")
    parser.add_argument("--top-results", default="build/flow/results/asap7/cedaredge_rf/eco")
    parser.add_argument("--views", default="build/eco_views", help="the partition's final views")
    args = parser.parse_args()

    out = ROOT / args.out
    logs = ROOT / args.logs
    runs = {"rf_partition": args.partition_run.strip() or "unnamed", "cedaredge_rf": args.top_run.strip() or "unnamed"}
    partition_results = ROOT / args.partition_results
    top_results = ROOT / args.top_results
    views = ROOT / args.views

    # INPUTS
    # Destination in the hand-off and source
    copies = [
        ("rf_partition/rf_partition.gds", views / "rf_partition.gds"),
        ("rf_partition/rf_partition.lef", views / "rf_partition.lef"),
        *[(f"rf_partition/rf_partition_{corner}.lib", views / f"rf_partition_{corner}.lib") for corner in CORNERS],
        ("rf_partition/rf_partition.v", partition_results / "6_final.v"),
        ("rf_partition/rf_partition.spef", partition_results / "6_final.spef"),
        ("cedaredge_rf/cedaredge_rf.gds", top_results / "6_final.gds"),
        ("cedaredge_rf/cedaredge_rf.v", top_results / "6_final.v"),
        ("cedaredge_rf/cedaredge_rf.spef", top_results / "6_final.spef"),
    ]
    top_database = top_results / "6_final.odb"
    missing = [relative(source) for source in [source for _, source in copies] + [top_database]
               if not source.is_file() or source.stat().st_size == 0]
    notes = {}
    try:
        for level in ("rf_partition", "cedaredge_rf"):
            for mode in ("func", "shift"):
                files, tool_files = sdc_closure(ROOT / "flow" / level / f"{mode}.sdc")
                for file in files:
                    destination = f"{level}/{file.name}"
                    if destination not in dict(copies):
                        copies.append((destination, file))
                    if tool_files:
                        notes[destination] = "; ".join(
                            f"needs {tool} (sourced by {by}), which the installed signoff command provides and which "
                            "is not copied" for tool, by in sorted(tool_files.items()))
        commit, tree = checkout()
    except HandoffError as error:
        print(f"handoff: FAIL, {error}")
        return 1
    if missing:
        for path in missing:
            print(f"handoff: missing or empty input {path}")
        print(f"handoff: FAIL, {len(missing)} inputs missing or empty")
        return 1

    if out.exists():
        shutil.rmtree(out)
    for level in runs:
        (out / level).mkdir(parents=True)
    logs.mkdir(parents=True, exist_ok=True)

    # COPIES
    sources = {}
    for destination, source in copies:
        shutil.copyfile(source, out / destination)
        sources[destination] = relative(source)
        print(f"handoff: {destination} from {relative(source)}")

    # TOP ABSTRACT AND LIBERTY VIEWS
    # One session per corner, on the partition's view of the same corner and the cache SRAM's
    # single Liberty file besides the standard cells.
    failures = []
    config = ROOT / "flow" / "cedaredge_rf" / "config.mk"
    sessions = [("lef", "cedaredge_rf/cedaredge_rf.lef", [])]
    try:
        cache_sram = flow_variable("CACHE_SRAM_LIB", config, views)
        for corner, prefix in CORNERS.items():
            cells = flow_variable(f"{prefix}_NLDM_LIB_FILES", config, views)
            partition = views / f"rf_partition_{corner}.lib"
            sessions.append((corner, f"cedaredge_rf/cedaredge_rf_{corner}.lib", cells + cache_sram + [partition]))
    except HandoffError as error:
        print(f"handoff: FAIL, {error}")
        return 1
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {kind: pool.submit(view_session, kind, out / destination, top_database, libraries,
                                     top_results / "6_final.spef", logs / f"top_{kind}.log")
                   for kind, destination, libraries in sessions}
        for kind, destination, _ in sessions:
            error = futures[kind].result()
            if error:
                failures.append(error)
            else:
                how = "write_abstract_lef" if kind == "lef" else f"write_timing_model at {kind}"
                sources[destination] = f"{relative(top_database)} ({how}, scripts/top_views.tcl)"
                print(f"handoff: {destination} written from {relative(top_database)}")

    # MANIFEST
    rows = []
    for destination in sorted(sources):
        path = out / destination
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{destination} is empty")
            continue
        level = destination.split("/")[0]
        rows.append([destination, sha256(path), str(path.stat().st_size), commit, tree, runs[level],
                     sources[destination], notes.get(destination, "")])
    if failures:
        for failure in failures:
            print(f"handoff: {failure}")
        print(f"handoff: FAIL, {len(failures)} problems; no manifest written")
        return 1
    with open(out / "MANIFEST", "w") as stream:
        stream.write("\t".join(["path", "sha256", "bytes", "commit", "tree", "run", "source", "note"]) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"handoff: {len(rows)} files and {relative(out / 'MANIFEST')} at {commit[:12]} ({tree}), partition run "
          f"{runs['rf_partition']}, top run {runs['cedaredge_rf']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
