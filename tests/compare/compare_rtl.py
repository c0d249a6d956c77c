#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import glob
import hashlib
import io
import json
import os
import shlex
import shutil
import subprocess
import sys
import tarfile
import tempfile
import time

PROBE = "tests/compare/mou_port_probe.sv"
MODEL = "model/fakeregfile_64x64.v"
BENCH_FILES = ["tb/mou_ref_pkg.sv", "tb/mou_tb.sv"]
FILE_LISTS = ["slice.f", "top.f"]
KINDS = ["accept", "request", "return", "credit", "response", "ahb", "reset", "end"]
SHOWN = 10
BINS = 6


class CannotRun(Exception):
    pass


def bench_inputs():
    return sorted(set(BENCH_FILES + glob.glob("tb/*.svh") + glob.glob("tests/cases/*.svh")))


def runs_of_design():
    design = json.load(open("design.json"))
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words).replace("=", "-")
        runs.append((name, words + [f"+period_ns={period}"]))
    return runs


# RTL versions
def take_commit(commit, folder):
    found = subprocess.run(["git", "rev-parse", "--verify", "--quiet", commit + "^{commit}"],
                           capture_output=True, text=True)
    if found.returncode != 0:
        raise CannotRun(f"no commit {commit}")
    archive = subprocess.run(["git", "archive", "--format=tar", found.stdout.strip(), "rtl"], capture_output=True)
    if archive.returncode != 0:
        raise CannotRun(f"git archive of rtl/ at {commit}: {archive.stderr.decode().strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(folder, filter="data")
    return found.stdout.strip()


def take_folder(source, folder):
    if not os.path.isdir(source):
        raise CannotRun(f"no RTL folder {source}")
    shutil.copytree(source, os.path.join(folder, "rtl"))


def rtl_sources(root):
    sources = []
    for name in FILE_LISTS:
        path = os.path.join(root, "rtl", name)
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("//") and line not in sources:
                sources.append(line)
    for source in sources:
        if not os.path.isfile(os.path.join(root, source)):
            raise CannotRun(f"{source}, listed in the RTL's file lists, is missing")
    return sources


def content_hash(root, settings):
    digest = hashlib.sha256(settings.encode())
    rtl_files = sorted(os.path.relpath(os.path.join(folder, name), root)
                       for folder, _, names in os.walk(os.path.join(root, "rtl")) for name in names)
    for name, path in [(name, os.path.join(root, name)) for name in rtl_files] + \
            [(name, name) for name in [MODEL, PROBE] + bench_inputs()]:
        digest.update(name.encode() + b"\0")
        digest.update(open(path, "rb").read() + b"\0")
    return digest.hexdigest()[:16]


# Each version's RTL is copied into a folder named by the hash of everything that goes into its
# build, so that edits during a comparison do not reach it and an unchanged version is reused.
def prepare(label, commit, rtl_folder, snapshots, settings):
    os.makedirs(snapshots, exist_ok=True)
    scratch = tempfile.mkdtemp(dir=snapshots, prefix="new-")
    try:
        if commit:
            described = take_commit(commit, scratch)
        else:
            take_folder(rtl_folder, scratch)
            described = os.path.abspath(rtl_folder)
        rtl_sources(scratch)
        key = content_hash(scratch, settings)
        snapshot = os.path.join(snapshots, key)
        if os.path.isdir(snapshot):
            shutil.rmtree(scratch)
            reused = True
        else:
            os.rename(scratch, snapshot)
            reused = False
    except Exception:
        shutil.rmtree(scratch, ignore_errors=True)
        raise
    return {"label": label, "source": described, "snapshot": snapshot, "key": key, "reused": reused,
            "sources": rtl_sources(snapshot)}


def simulate(version, run, plusargs, args, folder):
    events = os.path.join(folder, run + ".events")
    log = os.path.join(folder, run + ".log")
    for path in (events, log):
        if os.path.exists(path):
            os.remove(path)
    command = shlex.split(args.simulator)
    if args.entries != 24:
        command.append(f"-DMOU_OT_ENTRIES={args.entries}")
    command += [MODEL] + [os.path.join(version["snapshot"], source) for source in version["sources"]]
    command += BENCH_FILES + [PROBE] + plusargs + [f"+seed={args.seed}", f"+port_events={events}"]
    start = time.monotonic()
    with open(log, "w") as out:
        out.write("# " + shlex.join(command) + "\n")
        out.flush()
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"timed out after {args.timeout:.0f} s"
    verdict = None
    for line in open(log, errors="replace"):
        if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            verdict = line.split()[1]
    return {"status": status, "verdict": verdict, "events": events, "log": log, "seconds": time.monotonic() - start}


# event files
class Event:
    __slots__ = ("kind", "port", "cycle", "fields", "line", "key")

    def __init__(self, kind, port, cycle, fields, line):
        self.kind = kind
        self.port = port
        self.cycle = cycle
        self.fields = fields
        self.line = line
        self.key = None

    def text(self):
        return f"{self.kind} {self.port} {self.cycle} {self.fields}".rstrip()


def field(fields, name):
    for word in fields.split():
        if word.startswith(name + "="):
            return word[len(name) + 1:]
    return None


def number(text):
    try:
        return int(text, 16)
    except (TypeError, ValueError):
        return None


def read_events(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no event file {path}")
    events = []
    with open(path, errors="replace") as source:
        for index, line in enumerate(source, 1):
            words = line.split(None, 3)
            if len(words) < 3 or not words[2].isdigit():
                raise CannotRun(f"{path}:{index}: unreadable line {line.strip()!r}")
            events.append(Event(words[0], words[1], int(words[2]), words[3].strip() if len(words) > 3 else "", index))
    if not events:
        raise CannotRun(f"{path} is empty")
    if events[-1].kind != "end":
        raise CannotRun(f"{path} has no end line: the run stopped before its end")
    return events


# Lane and link events are tied to the operation that they carry, named by its lane and the order
# of its acceptance there: a request by its fields, a return by its slot, a response by its tag.
# Credits, AHB transfers and reset edges are named by their order on their own port.
def name_events(events):
    accepts = collections.Counter()
    counts = collections.Counter()
    open_tags = collections.defaultdict(list)
    waiting = collections.defaultdict(list)
    slots = collections.defaultdict(dict)
    returns = collections.Counter()
    for event in events:
        kind = event.kind
        if kind == "accept":
            lane = int(event.port)
            operation = ("lane", lane, accepts[lane])
            accepts[lane] += 1
            event.key = ("accept",) + operation
            address = number(field(event.fields, "addr"))
            if address is not None:
                link = 2 * (lane // 4) + ((address >> 6) & 1)
                fields = (address, number(field(event.fields, "data")), number(field(event.fields, "strobe")),
                          field(event.fields, "store"))
                waiting[link].append((fields, operation))
            open_tags[(lane, field(event.fields, "tag"))].append(operation)
            continue
        if kind == "request":
            link = int(event.port)
            payload = number(field(event.fields, "payload"))
            operation = None
            if payload is not None:
                fields = (payload & (1 << 40) - 1, (payload >> 41) & (1 << 64) - 1, (payload >> 113) & 0xff,
                          str((payload >> 121) & 1))
                for index, (offered, candidate) in enumerate(waiting[link]):
                    if offered == fields:
                        operation = candidate
                        del waiting[link][index]
                        break
                if operation is not None:
                    slots[link][payload >> 122] = operation
            if operation is not None:
                event.key = ("request",) + operation
                continue
        if kind == "return":
            link = int(event.port)
            payload = number(field(event.fields, "payload"))
            operation = slots[link].get((payload >> 72) & 0x3f) if payload is not None else None
            if operation is not None:
                event.key = ("return",) + operation + (returns[operation],)
                returns[operation] += 1
                continue
        if kind == "response":
            lane = int(event.port)
            tagged = open_tags.get((lane, field(event.fields, "tag")))
            if tagged:
                event.key = ("response",) + tagged.pop(0)
                continue
        if kind == "reset" and event.port == "core" and field(event.fields, "level") == "0":
            open_tags.clear()
            waiting.clear()
            slots.clear()
        if kind == "reset":
            stream = (kind, event.port, field(event.fields, "level"))
        else:
            stream = (kind, event.port)
        event.key = stream + (counts[stream],)
        counts[stream] += 1


def describe(key):
    kind = key[0]
    if key[1] == "lane":
        text = f"{kind} of lane {key[2]} operation {key[3]}"
        return text + (f" (return {key[4] + 1})" if kind == "return" and key[4] else "")
    if kind == "reset":
        return f"rst_{key[1]}_n {'rise' if key[2] == '1' else 'fall'} {key[3]}"
    if kind == "ahb":
        return f"AHB transfer {key[2]}"
    if kind == "end":
        return "end of run"
    if kind == "credit":
        return f"credit {key[2]} of link {key[1]}"
    if kind == "response":
        return f"response {key[2]} of lane {key[1]} without an operation"
    return f"{kind} {key[2]} of link {key[1]} without an operation"


# the other clock's count of a reset edge or of the end follows from its own
def content(event):
    return " ".join(word for word in event.fields.split() if not word.startswith(("fab=", "core=")))


def compare(base_events, new_events):
    base = {event.key: event for event in base_events}
    new = {event.key: event for event in new_events}
    differences = []
    shifts = {kind: collections.Counter() for kind in KINDS}
    for key, before in base.items():
        after = new.get(key)
        if after is None:
            differences.append((before.line, "only in base", key, before, None))
            continue
        shifts[before.kind][after.cycle - before.cycle] += 1
        if after.cycle != before.cycle or content(after) != content(before):
            what = "moved" if content(after) == content(before) else "changed"
            differences.append((before.line, what, key, before, after))

    # an event of the new run alone is placed after the last base event that came before it
    place = 0
    for after in new_events:
        if after.key in base:
            place = base[after.key].line
        else:
            differences.append((place + 0.5, "only in new", after.key, None, after))
    differences.sort(key=lambda item: item[0])
    return differences, shifts


def difference_text(what, key, before, after):
    if what == "only in base":
        return f"{describe(key)}: only in base, cycle {before.cycle} ({before.text()})"
    if what == "only in new":
        return f"{describe(key)}: only in new, cycle {after.cycle} ({after.text()})"
    text = f"{describe(key)}: cycle {before.cycle} -> {after.cycle} ({after.cycle - before.cycle:+d})"
    if what == "changed":
        text += f", fields {content(before)} -> {content(after)}"
    return text


def histogram_text(counter):
    if len(counter) <= BINS:
        return ", ".join(f"{shift:+d} x {count:,}" for shift, count in sorted(counter.items()))
    common = sorted(counter.most_common(BINS))
    return (f"{len(counter)} shifts from {min(counter):+d} to {max(counter):+d}, most often "
            + ", ".join(f"{shift:+d} x {count:,}" for shift, count in common))


def report_run(run, base_run, new_run, base_events, new_events, folder, out):
    differences, shifts = compare(base_events, new_events)
    same_bytes = open(base_run["events"], "rb").read() == open(new_run["events"], "rb").read()
    tally = collections.Counter(what for _, what, _, _, _ in differences)
    total = len(base_events) - 1
    if not differences:
        print(f"{run:<24} identical  {total:,} events, {base_events[-1].cycle:,} cycles"
              + ("" if same_bytes else ", with lines of one time step in another order"), file=out)
        return True
    print(f"{run:<24} DIFFERS    {total:,} events in base, {len(new_events) - 1:,} in new: "
          f"{tally['moved']:,} moved, {tally['changed']:,} changed, {tally['only in base']:,} only in base, "
          f"{tally['only in new']:,} only in new", file=out)
    print("  first: " + difference_text(*differences[0][1:]), file=out)
    changed = next((item for item in differences if item[1] != "moved"), None)
    if changed is not None and changed is not differences[0]:
        print("  first that is not a move: " + difference_text(*changed[1:]), file=out)
    for kind in KINDS:
        moved = {shift: count for shift, count in shifts[kind].items() if shift != 0}
        if moved:
            print(f"  {kind:<9} {histogram_text(shifts[kind])}", file=out)
    listing = os.path.join(folder, run + ".differences")
    with open(listing, "w") as detail:
        for _, what, key, before, after in differences:
            detail.write(difference_text(what, key, before, after) + "\n")
    for _, what, key, before, after in differences[1:SHOWN]:
        print("  " + difference_text(what, key, before, after), file=out)
    if len(differences) > SHOWN:
        print(f"  ... {len(differences) - SHOWN:,} more in {listing}", file=out)
    return False


class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


def main():
    parser = argparse.ArgumentParser(description="Compare the port events of two RTL versions on the testbench's runs.")
    parser.add_argument("base", help="commit whose rtl/ is the base")
    parser.add_argument("--rtl", default="rtl", help="folder of the other RTL version (default: the working tree's rtl)")
    parser.add_argument("--simulator", required=True, help="simulator command, to which the sources and plusargs are added")
    parser.add_argument("--simulator-version", default="", help="taken into the build key")
    parser.add_argument("--entries", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--runs", help="comma-separated run names (default: every run of design.json)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=900, help="seconds a run")
    parser.add_argument("--out", default="build/compare")
    parser.add_argument("--allow-moves", action="store_true",
                        help="exit 0 when events differ, as long as every run ends and passes")
    args = parser.parse_args()

    runs = runs_of_design()
    if args.runs:
        wanted = args.runs.split(",")
        unknown = [name for name in wanted if name not in dict(runs)]
        if unknown:
            parser.error("no such run: " + ", ".join(unknown))
        runs = [(name, plusargs) for name, plusargs in runs if name in wanted]

    os.makedirs(args.out, exist_ok=True)
    report = open(os.path.join(args.out, "report.txt"), "w")
    out = Tee(sys.stdout, report)
    settings = f"{args.simulator}\n{args.simulator_version}\nentries {args.entries}\n"
    try:
        versions = [prepare("base", args.base, None, os.path.join(args.out, "snapshots"), settings),
                    prepare("new", None, args.rtl, os.path.join(args.out, "snapshots"), settings)]
    except CannotRun as problem:
        print(f"compare-rtl: FAIL (could not run) {problem}", file=out)
        return 2
    for version in versions:
        print(f"{version['label']:<5} {version['source']}, snapshot {version['key']}"
              f"{' (reused)' if version['reused'] else ''}", file=out)
    if versions[0]["key"] == versions[1]["key"]:
        print("both versions have the same content; their runs are compared all the same", file=out)
    print(f"runs: {len(runs)}, seed {args.seed}, {args.entries} entries", file=out)

    folders = {}
    for version in versions:
        folders[version["label"]] = os.path.join(args.out, "runs", version["label"])
        os.makedirs(folders[version["label"]], exist_ok=True)

    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {(version["label"], name): pool.submit(simulate, version, name, plusargs, args,
                                                         folders[version["label"]])
                   for name, plusargs in runs for version in versions}
        results = {label: future.result() for label, future in futures.items()}

    failed = []
    could_not_run = []
    moved_runs = []
    for name, _ in runs:
        base_run = results[("base", name)]
        new_run = results[("new", name)]
        try:
            problems = []
            for label, result in (("base", base_run), ("new", new_run)):
                if result["verdict"] is None:
                    status = result["status"]
                    ended = f"exit {status}" if isinstance(status, int) else status
                    problems.append(f"{label} run ended without a verdict ({ended}, {result['log']})")
            if problems:
                raise CannotRun("; ".join(problems))
            base_events = read_events(base_run["events"])
            new_events = read_events(new_run["events"])
        except CannotRun as problem:
            print(f"{name:<24} COULD NOT RUN  {problem}", file=out)
            could_not_run.append(name)
            continue
        name_events(base_events)
        name_events(new_events)
        same = report_run(name, base_run, new_run, base_events, new_events, folders["new"], out)
        for label, result in (("base", base_run), ("new", new_run)):
            if result["verdict"] != "PASS":
                print(f"  the bench fails on the {label} RTL ({result['log']})", file=out)
                failed.append(name)
        if not same:
            moved_runs.append(name)

    seconds = sum(result["seconds"] for result in results.values())
    print(f"{len(results)} runs in {time.monotonic() - start:.0f} s on {args.jobs} jobs ({seconds:.0f} s of runs)",
          file=out)

    failed = sorted(set(failed))
    if could_not_run:
        print(f"compare-rtl: FAIL (could not run) {len(could_not_run)} of {len(runs)} runs: "
              + " ".join(could_not_run), file=out)
        return 2
    verdict = []
    if moved_runs:
        verdict.append(f"port events differ in {len(moved_runs)} of {len(runs)} runs")
    if failed:
        verdict.append(f"the bench fails in {len(failed)} of {len(runs)} runs")
    if failed or (moved_runs and not args.allow_moves):
        print("compare-rtl: FAIL, " + ", and ".join(verdict), file=out)
        return 1
    if moved_runs:
        print("compare-rtl: PASS with moves allowed, " + verdict[0], file=out)
        return 0
    print(f"compare-rtl: PASS, port events identical in all {len(runs)} runs", file=out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
