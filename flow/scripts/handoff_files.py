#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

LEVELS = ["mou_slice", "mou_top"]
SLICE = "mou_slice"

# the configuration: its suffix names the sign-off configurations, and its size goes into the manifest
SUFFIX = os.environ.get("HANDOFF_CONFIG", "")
ENTRIES = os.environ.get("HANDOFF_ENTRIES", "24")
SAME_NAMES = ("Both configurations have cells named mou_slice and mou_top with different layouts, so views of "
              "the two are never merged into one library.")

# sign-off's names of the corners that the flow calls SS, TT and FF
ROLES = {"SS": ("slow", "max"), "TT": ("typical", "nominal"), "FF": ("fast", "min")}

ESTIMATE = ("fakeregfile_64x64 has a typical view only, so the memories' arcs are the typical ones at every "
            "corner, with the 10% derate of the slice's SDC. Figures through them are estimates.")
TOP_ESTIMATE = "Timing through the slices rests on their Liberty, whose memory arcs are estimates."
BUDGETS = ("The port budgets count from the mean clock arrival (at_mean_arrival, from the sourced file). Set "
           "clock_tree_built to 1 before read_sdc on the routed netlist, so that they count from the built tree.")
EXTRACTION = ("The kit has one rule set with a single model, so the SPEF of every corner comes from the same "
              "extraction and the files are identical. Sign-off times the slow corner with max RC and the fast "
              "corner with min RC, which this kit cannot give.")


class Missing(Exception):
    pass


def configuration(level):
    with open(f"signoff/{level}{SUFFIX}.toml", "rb") as stream:
        return tomllib.load(stream)


def existing(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Missing(f"{what}: {path} is missing or empty")
    return path


def committed(path):
    status = subprocess.run(["git", "ls-files", "--error-unmatch", path], capture_output=True)
    if status.returncode != 0:
        raise Missing(f"{path} is not a committed file")
    return existing(path, "committed file")


def database(level):
    definition = configuration(level)["files"]["def"]
    return os.path.splitext(definition)[0] + ".odb"


def slice_macro():
    for macro in configuration("mou_top").get("macro", []):
        if macro["name"] == SLICE:
            return macro
    raise Missing(f"signoff/mou_top{SUFFIX}.toml has no [[macro]] {SLICE}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def plan(corners):
    views = []
    sources = {}

    for level in LEVELS:
        files = configuration(level)["files"]
        for key in ("def", "gds", "synth"):
            existing(files[key], f"{level} [files] {key}")
        odb = existing(database(level), f"{level} database beside its DEF")
        sources[level] = {"def": files["def"], "gds": files["gds"], "synth": files["synth"], "database": odb}

        views.append({"path": f"{level}/{level}.gds", "view": "gds", "level": level, "from": files["gds"],
                      "made": "copied"})
        views.append({"path": f"{level}/{level}.v", "view": "netlist", "level": level, "from": odb,
                      "made": "write_verilog, without fill, decap and tap cells"})
        views.append({"path": f"{level}/{level}.pg.v", "view": "netlist", "level": level, "from": odb,
                      "made": "write_verilog -include_pwr_gnd, every instance"})
        for corner in corners:
            views.append({"path": f"{level}/{level}_{corner}.spef", "view": "spef", "level": level, "corner": corner,
                          "from": odb, "made": "extract_parasitics with the kit's one model, as [extraction] says"})
        for mode in configuration(level)["mode"]:
            for path in mode["sdc"]:
                committed(path)
            views.append({"path": f"{level}/{level}_{mode['name']}.sdc", "view": "sdc", "level": level,
                          "mode": mode["name"], "from": " ".join(mode["sdc"]),
                          "made": "the mode's files from signoff/" + level + SUFFIX + ".toml, joined in order"})

    # the slice as the top reads it
    macro = slice_macro()
    top_gds = macro.get("gds")
    if top_gds and os.path.normpath(top_gds) != os.path.normpath(sources[SLICE]["gds"]):
        raise Missing(f"the top merges {top_gds}, but the slice's sign-off reads {sources[SLICE]['gds']}")
    views.append({"path": f"{SLICE}/{SLICE}.lef", "view": "lef", "level": SLICE,
                  "from": existing(macro["lef"], "slice abstract"), "made": "copied"})
    libraries = macro.get("lib", {})
    for corner in corners:
        role = ROLES[corner][0]
        if role not in libraries:
            raise Missing(f"signoff/mou_top{SUFFIX}.toml gives the slice no {role} Liberty for {corner}")
        path = existing(libraries[role], f"slice Liberty at {corner}")
        views.append({"path": f"{SLICE}/{SLICE}_{corner}.lib", "view": "liberty", "level": SLICE,
                      "corner": corner, "from": path, "made": "copied", "estimate": ESTIMATE})
    return views, sources


def collect(arguments):
    corners = arguments.corners.split()
    views, sources = plan(corners)
    for folder in LEVELS + ["logs"]:
        os.makedirs(os.path.join(arguments.out, folder), exist_ok=True)

    for view in views:
        target = os.path.join(arguments.out, view["path"])
        if view["made"] == "copied":
            shutil.copyfile(view["from"], target)
        elif view["view"] == "sdc":
            text = ""
            for path in view["from"].split():
                with open(path) as stream:
                    text += f"# {path}\n{stream.read().rstrip()}\n\n"
            with open(target, "w") as output:
                output.write(text)
            sourced = re.findall(r"^\s*source\s+(\S+)", text, re.M)
            if sourced:
                view["reads"] = sourced
            if "at_mean_arrival" in text:
                view["note"] = BUDGETS

    with open(os.path.join(arguments.out, "logs", "plan.json"), "w") as stream:
        json.dump({"views": views, "sources": sources, "corners": corners}, stream, indent=1)


def quoted(value):
    return json.dumps(value)


def tree_state():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = sorted(line[3:] for line in status.splitlines() if line.strip())
    return head, changed


def signoff_verdict(level, def_path, def_digest):
    report = f"build/signoff/{level}{SUFFIX}/report.json"
    if not os.path.isfile(report):
        return "no sign-off report in build/signoff"
    with open(report) as stream:
        content = json.load(stream)
    if content.get("inputs", {}).get(def_path) != def_digest:
        return f"{report} belongs to another layout"
    return f"SIGNOFF {content.get('verdict', 'unknown')} in {report}, which read this DEF"


def manifest(arguments):
    with open(os.path.join(arguments.out, "logs", "plan.json")) as stream:
        planned = json.load(stream)
    head, changed = tree_state()
    rules = arguments.rules

    lines = [
        "# Stonewall-MOU hand-off; the paths of [[file]] are relative to this folder",
        f"run = {quoted(arguments.run)}",
        f"commit = {quoted(head)}",
        f"tree = {quoted('dirty' if changed else 'clean')}",
        f"configuration = {quoted(f'OT_ENTRIES = {ENTRIES}')}",
        f"configuration_note = {quoted(SAME_NAMES)}",
    ]
    if changed:
        lines.append(f"changed = {quoted(changed)}")
    lines += [
        "",
        "[extraction]",
        f"rules = {quoted(rules)}",
        f"rules_sha256 = {quoted(sha256(rules))}",
        f"tool = {quoted('the router, extract_parasitics on the database named under [[level]]')}",
        f"note = {quoted(EXTRACTION)}",
    ]
    for corner in planned["corners"]:
        role, rc = ROLES[corner]
        lines += ["", "[[extraction.corner]]", f"name = {quoted(corner)}", f"signoff = {quoted(role)}",
                  f"wanted = {quoted(rc + ' RC')}", f"used = {quoted('model 0 of ' + os.path.basename(rules))}"]

    for level in LEVELS:
        source = planned["sources"][level]
        digest = sha256(source["def"])
        lines += ["", "[[level]]", f"name = {quoted(level)}", f"database = {quoted(source['database'])}",
                  f"def = {quoted(source['def'])}", f"def_sha256 = {quoted(digest)}",
                  f"gds = {quoted(source['gds'])}", f"synth = {quoted(source['synth'])}",
                  f"signoff = {quoted(signoff_verdict(level, source['def'], digest))}"]
        if level != SLICE:
            lines.append(f"estimate = {quoted(TOP_ESTIMATE)}")

    for view in planned["views"]:
        path = os.path.join(arguments.out, view["path"])
        existing(path, "hand-off view")
        lines += ["", "[[file]]", f"path = {quoted(view['path'])}", f"sha256 = {quoted(sha256(path))}",
                  f"bytes = {os.path.getsize(path)}"]
        for key in ("view", "level", "corner", "mode", "from", "made", "reads", "note", "estimate"):
            if key in view:
                lines.append(f"{key} = {quoted(view[key])}")

    text = "\n".join(lines) + "\n"
    tomllib.loads(text)
    with open(os.path.join(arguments.out, "MANIFEST"), "w") as stream:
        stream.write(text)
    print(f"handoff: {len(planned['views'])} files in {arguments.out}, run {arguments.run}, commit {head[:12]}"
          + (f", {len(changed)} paths changed" if changed else ""))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("collect")
    command.add_argument("--out", required=True)
    command.add_argument("--corners", required=True)
    for name in ("database", "def"):
        command = commands.add_parser(name)
        command.add_argument("level")
    command = commands.add_parser("manifest")
    command.add_argument("--out", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--rules", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "collect":
            collect(arguments)
        elif arguments.command == "database":
            print(existing(database(arguments.level), f"{arguments.level} database"))
        elif arguments.command == "def":
            print(existing(configuration(arguments.level)["files"]["def"], f"{arguments.level} [files] def"))
        else:
            manifest(arguments)
    except KeyError as error:
        sys.exit(f"handoff: a sign-off configuration lacks the key {error}")
    except (Missing, OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff: {error}")


if __name__ == "__main__":
    main()
