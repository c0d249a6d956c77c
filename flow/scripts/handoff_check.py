#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import tomllib

VERDICT = re.compile(r"^handoff_check: (\S+) (loaded|failed) ?(.*)$")

# The check scripts end with this status after failures that they reported themselves. Any other
# status but 0 means that the session broke off, and nothing that it loaded counts.
REPORTED = 3


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


class Check:
    def __init__(self, arguments):
        self.arguments = arguments
        with open(arguments.manifest, "rb") as stream:
            self.manifest = tomllib.load(stream)
        self.folder = os.path.dirname(arguments.manifest)
        self.replaced = dict(item.split("=", 1) for item in arguments.replace)
        self.results = {}
        self.log = open(arguments.log, "w")

    def path(self, entry):
        return self.replaced.get(entry["path"], os.path.join(self.folder, entry["path"]))

    def files(self, **wanted):
        return [entry for entry in self.manifest["file"]
                if all(entry.get(key) == value for key, value in wanted.items())]

    def one(self, **wanted):
        found = self.files(**wanted)
        if len(found) != 1:
            raise SystemExit(f"handoff-check: the manifest lists {len(found)} files for {wanted}")
        return found[0]

    def note(self, entry, result, detail):
        # a view read in several sessions is loaded only if every one loaded it
        previous = self.results.get(entry["path"])
        if previous and previous[0] == "failed":
            return
        if previous and result == "loaded":
            detail = previous[1]
        self.results[entry["path"]] = (result, detail)

    def session(self, name, command, entries, environment=None):
        self.log.write(f"\n=== {name}\n$ {command}\n")
        self.log.flush()
        status = subprocess.run(shlex.split(command), env={**os.environ, **(environment or {})},
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        self.log.write(status.stdout)
        self.log.write(f"=== {name}: exit {status.returncode}\n")
        self.log.flush()
        by_path = {self.path(entry): entry for entry in entries}
        reported = set()
        for line in status.stdout.splitlines():
            found = VERDICT.match(line)
            if found and found.group(1) in by_path:
                self.note(by_path[found.group(1)], found.group(2), found.group(3))
                reported.add(found.group(1))
        for path, entry in by_path.items():
            if path not in reported:
                self.note(entry, "failed", f"{name} ended (exit {status.returncode}) before reading it")
            elif status.returncode not in (0, REPORTED) and self.results[entry["path"]][0] == "loaded":
                self.note(entry, "failed", f"{name} ended with exit {status.returncode}")

    def tool_environment(self):
        # The slice's settings give the kit's and the memories' views. The slice's own views come
        # from the hand-off.
        return {"DESIGN": "mou_slice", "BUILD_DIR": "build/mou_slice", "TECH_DIR": self.arguments.tech_dir,
                "PLATFORM_DIR": self.arguments.platform_dir, "THREADS": self.arguments.threads}

    def views(self):
        lef = self.one(view="lef", level="mou_slice")
        libraries = self.files(view="liberty", level="mou_slice")
        netlist = self.one(path="mou_top/mou_top.v")
        environment = self.tool_environment()
        environment.update({
            "CHECK_BLOCK": "mou_slice", "CHECK_TOP": "mou_top", "CHECK_LEF": self.path(lef),
            "CHECK_LIBERTY": " ".join(f"{entry['corner']} {self.path(entry)}" for entry in libraries),
            "CHECK_NETLIST": self.path(netlist)})
        self.session("slice views linked in the top", f"{self.arguments.openroad} flow/scripts/handoff_load.tcl",
                     [lef, netlist] + libraries, environment)

    def power_netlists(self):
        lef = self.one(view="lef", level="mou_slice")
        for level in ("mou_slice", "mou_top"):
            netlist = self.one(path=f"{level}/{level}.pg.v")
            environment = self.tool_environment()
            environment.update({"CHECK_TOP": level, "CHECK_NETLIST": self.path(netlist), "CHECK_POWER": "1"})
            if level == "mou_top":
                environment.update({"CHECK_BLOCK": "mou_slice", "CHECK_LEF": self.path(lef)})
            self.session(f"{level} netlist with power pins", f"{self.arguments.openroad} flow/scripts/handoff_load.tcl",
                         [netlist], environment)

    def timing(self):
        libraries = self.files(view="liberty", level="mou_slice")
        for level in ("mou_slice", "mou_top"):
            netlist = self.one(path=f"{level}/{level}.v")
            parasitics = self.files(view="spef", level=level)
            for sdc in self.files(view="sdc", level=level):
                environment = self.tool_environment()
                environment.update({
                    "CHECK_TOP": level, "CHECK_NETLIST": self.path(netlist), "CHECK_SDC": self.path(sdc),
                    "CHECK_SPEF": " ".join(f"{entry['corner']} {self.path(entry)}" for entry in parasitics)})
                if level == "mou_top":
                    environment["CHECK_BLOCK_LIBERTY"] = " ".join(
                        f"{entry['corner']} {self.path(entry)}" for entry in libraries)
                self.session(f"{level} {sdc['mode']} timing", f"{self.arguments.sta} flow/scripts/handoff_timing.tcl",
                             [netlist, sdc] + parasitics, environment)

    def layouts(self):
        lef = self.one(view="lef", level="mou_slice")
        for entry in self.files(view="gds"):
            level = entry["level"]
            options = f"--gds {self.path(entry)} --top {level} --lef {self.path(lef)}"
            if level == "mou_top":
                options += " --block mou_slice"
            self.session(f"{level} layout", f"{self.arguments.python} flow/scripts/handoff_gds.py {options}", [entry])

    def checksums(self):
        for entry in self.manifest["file"]:
            path = self.path(entry)
            if entry["path"] in self.replaced:
                continue
            if not os.path.isfile(path):
                self.note(entry, "failed", "missing")
            elif sha256(path) != entry["sha256"]:
                self.note(entry, "failed", "changed since the manifest was written")

    def summary(self, parts, every_part):
        lines = []
        listed = self.manifest["file"]
        if not every_part:
            listed = [entry for entry in listed if entry["path"] in self.results]
        for entry in listed:
            result, detail = self.results.get(entry["path"], ("failed", "no session read it"))
            if entry.get("estimate") and result == "loaded":
                detail += " (estimate)"
            lines.append(f"{result:7} {entry['path']:28} {detail}")
        failed = sum(1 for line in lines if line.startswith("failed"))
        lines.append(f"{len(lines) - failed} loaded, {failed} failed ({', '.join(parts)})")
        text = "\n".join(lines) + "\n"
        with open(self.arguments.summary, "w") as stream:
            stream.write(text)
        self.log.write("\n" + text)
        print(text, end="")
        return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--python", required=True)
    parser.add_argument("--tech-dir", required=True)
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--threads", default="1")
    parser.add_argument("--parts", default="views power timing layouts checksums")
    parser.add_argument("--replace", action="append", default=[], help="PATH=FILE reads FILE for the listed PATH")
    arguments = parser.parse_args()

    check = Check(arguments)
    parts = arguments.parts.split()
    steps = {"views": check.views, "power": check.power_netlists, "timing": check.timing,
             "layouts": check.layouts, "checksums": check.checksums}
    for part in parts:
        steps[part]()
    sys.exit(1 if check.summary(parts, set(parts) == set(steps)) else 0)


if __name__ == "__main__":
    main()
