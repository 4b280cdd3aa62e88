#!/usr/bin/env python3
import argparse
import bisect
import filecmp
import hashlib
import json
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

# cell models from the kit's Liberty, built as the scan check builds them
import scan_shift  # noqa: E402

HIT_BOUND = 7
MISS_BOUND = 18
LANES = 8

# edges between the events that the monitor logs, for a key without contention
INGRESS_EDGES = 2
HASH_EDGES = 3
ISSUE_EDGES = 1
CROSSBAR_EDGES = 2
QUEUE_EDGES = 1
TABLE_EDGES = 3
REPLY_EDGES = 1
RETIRE_EDGES = 4
HIT_RETIRE_EDGES = 2

# workload phases in the order of the bench's latency resets, with their windows in cycles
PHASES = (("hit", 8000), ("miss", 20000), ("mixed", 20000))
TESTS = ("workload", "latency")

CAUSES = (
    ("ingress", "Ingress"),
    ("issue", "PMT issue"),
    ("arbitration", "Crossbar arbitration"),
    ("credit", "Crossbar credit"),
    ("queue", "Request queue"),
    ("table", "Shard read"),
    ("reply", "Reply arbitration"),
    ("rob", "ROB"),
)
CAUSE_NAMES = dict(CAUSES)

MONITOR = "tb/denc_latency_monitor.sv"
CLOCK_GATE_MODEL = "tests/xcheck/ICGx1_ASAP7_75t_R.v"
MACRO_MODEL = "tb/fakeram_256x64.sv"

# partition ports that the monitor reads, by monitor port
PARTITION_PORTS = (
    ("lane_key_valid", ("key_valid",)),
    ("lane_ready", ("lane_ready",)),
    ("hit_event", ("hit_event",)),
    ("miss_event", ("miss_event",)),
    ("lreq_valid", ("lreq_valid",)),
    ("lreq_hash", ("lreq_tag", "lreq_set", "lreq_shard")),
    ("lreq_pmt", ("lreq_pmt",)),
    ("lreq_refused", ("lreq_refused",)),
    ("lreq_refused_pmt", ("lreq_refused_pmt",)),
    ("lrsp_valid", ("lrsp_valid",)),
    ("lrsp_pmt", ("lrsp_pmt",)),
    ("sreq_valid", ("sreq_valid",)),
    ("sreq_lane", ("sreq_lane",)),
    ("sreq_pmt", ("sreq_pmt",)),
    ("sreq_credit", ("sreq_credit",)),
    ("srsp_valid", ("srsp_valid",)),
    ("srsp_lane", ("srsp_lane",)),
    ("srsp_pmt", ("srsp_pmt",)),
)


class Broken(Exception):
    pass


def log(message):
    print(f"latency: {message}", flush=True)


def run(command, log_path, timeout, cwd=ROOT):
    started = time.time()
    with open(log_path, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        except FileNotFoundError:
            raise Broken(f"{command[0]} is not installed")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise Broken(f"{os.path.basename(command[0])} ran over {timeout} s, see {log_path}")
    if code != 0:
        raise Broken(f"{os.path.basename(command[0])} exited with {code}, see {log_path}")
    return time.time() - started


# provenance
def git(*args, cwd=ROOT):
    result = subprocess.run(["git", *args], cwd=cwd, capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout.rstrip("\n")


def checkout_state():
    head = git("rev-parse", "HEAD")
    if head is None:
        raise Broken("git rev-parse HEAD failed in the working tree")
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    return {"commit": head, "dirty": bool(changed), "rtl_changed": sorted(p for p in changed if p.startswith("rtl/")),
            "tb_changed": sorted(p for p in changed if p.startswith("tb/"))}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest


def patch_state(paths):
    patches = []
    for path in paths:
        status = git("status", "--porcelain", "--untracked-files=all", "--", path)
        if status is None:
            raise Broken(f"git status failed for {path}")
        state = "same" if not status else ("not committed" if status.startswith("??") else "changed")
        patches.append({"path": path, "sha256": sha256(path).hexdigest()[:16], "state": state})
    return patches


def netlist_state(path):
    """The netlist's digest and the commit that built it, from the record that the
    flow's final stage writes beside it (scripts/built_by.sh). A netlist without a
    record, or whose record names another digest, stops the report."""
    if not os.path.isfile(path):
        raise Broken(f"{path} does not exist")
    digest = sha256(path)
    record_path = path + ".built"
    if not os.path.isfile(record_path):
        raise Broken(f"{path} has no build record ({record_path}, written by scripts/built_by.sh in the flow's "
                     f"final stage), so the commit that built it is unknown")
    record = {}
    with open(record_path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split(None, 1)
            if len(words) != 2 or words[0] not in ("commit", "dirty", "sha256", "date"):
                raise Broken(f"{record_path}:{number}: unread line {line!r}")
            record[words[0]] = words[1]
    for key in ("commit", "dirty", "sha256"):
        if key not in record:
            raise Broken(f"{record_path} has no {key} line")
    if not re.fullmatch(r"[0-9a-f]{40}", record["commit"]) or record["dirty"] not in ("yes", "no"):
        raise Broken(f"{record_path}: commit or dirty line unreadable")
    if record["sha256"] != digest.hexdigest():
        raise Broken(f"{record_path} was written for another netlist (sha256 {record['sha256'][:16]}, "
                     f"{path} has {digest.hexdigest()[:16]})")
    return {"path": path, "sha256": digest.hexdigest()[:16], "commit": record["commit"],
            "dirty": record["dirty"] == "yes",
            "date": time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))}


def netlist_source(shard, top):
    """How the report names the commit of the two netlists."""
    def one(item):
        changes = " with uncommitted changes" if item["dirty"] else ""
        return f"commit {item['commit'][:12]}{changes}"
    if (shard["commit"], shard["dirty"]) == (top["commit"], top["dirty"]):
        return f"built at {one(shard)}"
    return f"built at {one(top)} (top) and {one(shard)} (partition)"


# builds
def design(path):
    with open(path) as source:
        return json.load(source)


def source_root(spec):
    """The folder that holds the design's rtl/ and tb/, empty for the checkout's own."""
    roots = set()
    for path in spec["files"] + spec["bench"]["files"]:
        match = re.fullmatch(r"(.*/)?(rtl|tb)/[^/]+", path)
        if match is None:
            raise Broken(f"{path} lies in no rtl/ or tb/ folder")
        roots.add(match.group(1) or "")
    if len(roots) != 1:
        raise Broken(f"the design's sources lie in more than one tree: {', '.join(sorted(roots))}")
    return roots.pop()


def write_bind(path):
    connections = [("clk", "clk"), ("started", "scoreboard.started"), ("latency_count", "scoreboard.latency_count")]
    connections += [(port, port) for port in ("key_valid", "key_data", "key_ready", "code_valid", "code_overflow")]
    for monitor_port, ports in PARTITION_PORTS:
        parts = [f"dut.u_shard{index}.{port}" for index in reversed(range(LANES)) for port in ports]
        connections.append((monitor_port, "{" + ", ".join(parts) + "}"))
    lines = ["bind springbok_denc_tb denc_latency_monitor u_latency_monitor ("]
    lines.append(",\n".join(f"  .{port}({expression})" for port, expression in connections))
    lines.append(");")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# other work goes on in the same tree, so both levels build from one copy of the sources
def snapshot(work, design_path, patches):
    spec = design(design_path)
    root = source_root(spec)
    if bool(root) != bool(patches):
        raise Broken(f"{design_path} names sources in {root or 'rtl/ and tb/'}, but "
                     + ("no patch was given (--patch)" if root else "patches were given"))
    rtl = [path[len(root):] for path in spec["files"]]
    bench = [path[len(root):] for path in spec["bench"]["files"]]
    copies = os.path.join(work, "sources")
    for name in rtl + bench + [MACRO_MODEL, MONITOR, CLOCK_GATE_MODEL]:
        os.makedirs(os.path.dirname(os.path.join(copies, name)), exist_ok=True)
        tree = "" if name == CLOCK_GATE_MODEL else root
        shutil.copy2(os.path.join(ROOT, tree + name), os.path.join(copies, name))
    if patches:
        check_patched(work, copies, root, rtl + bench + [MACRO_MODEL, MONITOR], patches)
    return {"root": copies, "rtl": rtl, "bench": bench, "tree": root.rstrip("/")}


# the report names the patches, so the patched tree must be exactly rtl/ and tb/ with them applied
def check_patched(work, copies, root, names, patches):
    base = os.path.join(work, "patched")
    shutil.rmtree(base, ignore_errors=True)
    os.makedirs(base)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, os.path.join(base, folder))
    shutil.copy2("design.json", base)
    for patch in patches:
        run(["patch", "-p1", "--no-backup-if-mismatch", "-d", base, "-i", os.path.abspath(patch)],
            os.path.join(work, os.path.basename(patch) + ".log"), 60)
    for name in names:
        if not os.path.isfile(os.path.join(base, name)):
            raise Broken(f"{root}{name} has no counterpart in rtl/ and tb/ with {', '.join(patches)} applied")
        if not filecmp.cmp(os.path.join(copies, name), os.path.join(base, name), shallow=False):
            raise Broken(f"{root}{name} differs from {name} with {', '.join(patches)} applied, so {root} is stale")


def verilate(work, sources, copies, threads, timeout):
    write_bind(f"{work}/bind.sv")
    # the scan check found the dfg pass slow on the linked top
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-fno-dfg", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "springbok_denc_tb", "--Mdir", f"{work}/obj", "-o", "bench",
               "-j", str(threads), "--threads", "1", "-CFLAGS", "-O1", "--x-assign", "fast", "--x-initial", "fast"]
    sources = sources + [os.path.join(copies["root"], path) for path in copies["bench"] + [MONITOR]]
    return run(command + sources + [f"{work}/bind.sv"], f"{work}/verilator.log", timeout)


# the physical cells (fill, taps) have no pins, and a million of them only slow the build
def logic_copy(path, out_path):
    pinless = re.compile(r"^\s*\w+\s+\S+\s*\(\s*\);\s*$")
    with open(path) as source, open(out_path, "w") as out:
        for line in source:
            if not pinless.match(line):
                out.write(line)


def build_rtl(work, copies, threads, timeout):
    os.makedirs(work, exist_ok=True)
    sources = [os.path.join(copies["root"], path) for path in [CLOCK_GATE_MODEL, MACRO_MODEL] + copies["rtl"]]
    return verilate(work, sources, copies, threads, timeout)


def build_gate(work, copies, kit, shard_netlist, top_netlist, threads, timeout):
    os.makedirs(work, exist_ok=True)
    started = time.time()
    try:
        scan_shift.write_models(kit, work, timeout)
    except scan_shift.Broken as error:
        raise Broken(str(error))
    logic_copy(shard_netlist, f"{work}/denc_shard.v")
    logic_copy(top_netlist, f"{work}/springbok_denc.v")
    cells = {}
    try:
        scan_shift.physical_models(work, cells, [f"{work}/denc_shard.v", f"{work}/springbok_denc.v"])
    except scan_shift.Broken as error:
        raise Broken(str(error))
    sources = [f"{work}/cells.v", f"{work}/gates.v", f"{work}/physical.v", os.path.join(copies["root"], MACRO_MODEL),
               f"{work}/denc_shard.v", f"{work}/springbok_denc.v"]
    verilate(work, sources, copies, threads, timeout)
    return time.time() - started


def simulate(work, test, timeout):
    trace = f"{work}/{test}.trace"
    command = [f"{work}/obj/bench", f"+test={test}", f"+latency_log={trace}", "+period_ns=1"]
    seconds = run(command, f"{work}/{test}.log", timeout)
    figures = {}
    verdicts = []
    for line in open(f"{work}/{test}.log"):
        words = line.split()
        if line.startswith("FIGURE ") and len(words) == 3:
            figures[words[1]] = float(words[2])
        elif line.startswith(("BENCH ", "ERROR", "%Error")) or "Assertion failed" in line:
            verdicts.append(line.strip())
    if verdicts != ["BENCH PASS"]:
        raise Broken(f"{test}: the bench ended with {verdicts[-1] if verdicts else 'no verdict'}, "
                     f"see {work}/{test}.log")
    return {"test": test, "seconds": seconds, "figures": figures, "trace": trace, "log": f"{work}/{test}.log"}


# hash of the bench and the reference model
def load_matrix():
    rows = []
    for line in open(os.path.join(ROOT, "tests/cases/hash_matrix.hex")):
        line = line.split("//")[0].strip()
        if line:
            rows.append(int(line, 16))
    if len(rows) < 64:
        raise Broken("tests/cases/hash_matrix.hex holds fewer than 64 rows")
    return rows[:64]


class Hasher:
    def __init__(self):
        self.rows = load_matrix()
        self.known = {}

    def __call__(self, key):
        value = self.known.get(key)
        if value is None:
            value = 0
            for bit, row in enumerate(self.rows):
                value |= ((row & key).bit_count() & 1) << bit
            self.known[key] = value
        return value


# trace to keys and their waits
class Key:
    __slots__ = ("lane", "accept", "key", "release", "search", "hit", "result", "overflow", "episode",
                 "owner", "own_done", "waits", "blocker")

    def __init__(self, lane, accept, key):
        self.lane = lane
        self.accept = accept
        self.key = key
        self.release = self.search = self.hit = self.result = self.overflow = None
        self.episode = None
        self.owner = False
        self.own_done = None
        self.waits = {}
        self.blocker = None

    @property
    def latency(self):
        return self.result - self.accept


class Episode:
    __slots__ = ("lane", "pmt", "hash", "requests", "refusals", "grant", "shard", "credit", "head", "reply")

    def __init__(self, lane, pmt, hash_value, edge):
        self.lane = lane
        self.pmt = pmt
        self.hash = hash_value
        self.requests = [edge]
        self.refusals = []
        self.grant = self.shard = self.credit = self.head = self.reply = None


def reply_edge(episode):
    return math.inf if episode.reply is None else episode.reply


def read_trace(path):
    keys = [[] for _ in range(LANES)]
    releases = [[] for _ in range(LANES)]
    searches = [[] for _ in range(LANES)]
    results = [[] for _ in range(LANES)]
    open_episodes = {}
    lane_episodes = [{} for _ in range(LANES)]
    grants = [[] for _ in range(LANES)]
    credits = [[] for _ in range(LANES)]
    grants_by_edge = {}
    resets = []
    ready = []
    for line in open(path):
        words = line.split()
        kind = words[0]
        edge = int(words[1])
        if kind == "K":
            lane = int(words[2])
            keys[lane].append(Key(lane, edge, int(words[3], 16)))
        elif kind == "R":
            results[int(words[2])].append((edge, words[3] == "1"))
        elif kind == "I":
            releases[int(words[2])].append(edge)
        elif kind == "E":
            searches[int(words[2])].append((edge, words[3] == "1"))
        elif kind == "Q":
            lane, pmt = int(words[2]), int(words[3])
            episode = open_episodes.get((lane, pmt))
            if episode is None:
                episode = Episode(lane, pmt, int(words[4], 16), edge)
                open_episodes[(lane, pmt)] = episode
                lane_episodes[lane].setdefault(episode.hash, []).append(episode)
            elif episode.grant is None:
                episode.requests.append(edge)
        elif kind == "F":
            episode = open_episodes.get((int(words[2]), int(words[3])))
            if episode is None:
                raise Broken(f"{path}: refusal at edge {edge} of a request never made")
            episode.refusals.append(edge)
        elif kind == "G":
            shard, lane, pmt = int(words[2]), int(words[3]), int(words[4])
            episode = open_episodes.get((lane, pmt))
            if episode is None or episode.grant is not None:
                raise Broken(f"{path}: shard {shard} took at edge {edge} a request of lane {lane} that is not open")
            episode.grant = edge
            episode.shard = shard
            grants[shard].append(episode)
            grants_by_edge.setdefault((edge, shard), []).append(lane)
        elif kind == "C":
            credits[int(words[2])].append(edge)
        elif kind == "H":
            shard, lane, pmt = int(words[2]), int(words[3]), int(words[4])
            episode = open_episodes.get((lane, pmt))
            if episode is not None and episode.head is None and episode.grant is not None:
                episode.head = edge
        elif kind == "P":
            lane, pmt = int(words[2]), int(words[3])
            episode = open_episodes.pop((lane, pmt), None)
            if episode is None:
                raise Broken(f"{path}: reply at edge {edge} to lane {lane} for no open request")
            episode.reply = edge
        elif kind == "Z":
            resets.append(edge)
        elif kind == "S":
            ready.append((edge, int(words[2], 16)))
        else:
            raise Broken(f"{path}: unparsed line {line.strip()}")

    for lane_hashes in lane_episodes:
        for group in lane_hashes.values():
            group.sort(key=reply_edge)

    # each shard returns its credits in the order of its grants
    for shard in range(LANES):
        for episode, edge in zip(grants[shard], credits[shard]):
            episode.credit = edge

    for lane in range(LANES):
        lane_keys = keys[lane]
        if not (len(lane_keys) == len(releases[lane]) == len(searches[lane]) == len(results[lane])):
            raise Broken(f"{path}: lane {lane} has {len(lane_keys)} keys, {len(releases[lane])} releases, "
                         f"{len(searches[lane])} searches and {len(results[lane])} results")
        for key, release, (search, hit), (result, overflow) in zip(lane_keys, releases[lane], searches[lane],
                                                                   results[lane]):
            key.release, key.search, key.hit, key.result, key.overflow = release, search, hit, result, overflow
            if search - release != HASH_EDGES:
                raise Broken(f"{path}: lane {lane} key at edge {key.accept} searched {search - release} edges "
                             f"after its release")
    return {"keys": keys, "lane_episodes": lane_episodes, "grants_by_edge": grants_by_edge, "resets": resets,
            "ready": ready}


def find_episode(trace, key, hasher):
    episodes = trace["lane_episodes"][key.lane].get(hasher(key.key), [])
    # the reply reaches the reply flop at the search edge at the earliest (the write register's fill)
    position = bisect.bisect_left(episodes, key.search - 1, key=reply_edge)
    return episodes[position] if position < len(episodes) else None


def attribute(trace, hasher):
    owners = set()
    for lane_keys in trace["keys"]:
        for key in lane_keys:
            waits = dict.fromkeys(CAUSE_NAMES, 0)
            waits["ingress"] = key.release - key.accept - INGRESS_EDGES
            if key.hit:
                key.own_done = key.search + HIT_RETIRE_EDGES
            else:
                episode = find_episode(trace, key, hasher)
                if episode is None or episode.grant is None or episode.credit is None or episode.head is None:
                    raise Broken(f"lane {key.lane} key {key.key:016x} at edge {key.accept}: no complete request found")
                key.episode = episode
                key.owner = id(episode) not in owners
                owners.add(id(episode))
                key.own_done = episode.reply + RETIRE_EDGES
                stages = episode_waits(trace, episode)
                if key.owner:
                    stages["issue"] = episode.requests[0] - key.search - ISSUE_EDGES
                    for name, value in stages.items():
                        waits[name] += value
                else:
                    # a merged key takes the entry's waits from the last backwards, up to what is left of them
                    left = episode.reply - key.search - (ISSUE_EDGES + CROSSBAR_EDGES + QUEUE_EDGES + TABLE_EDGES
                                                         + REPLY_EDGES)
                    for name in ("reply", "table", "queue", "credit", "arbitration", "issue"):
                        taken = max(0, min(stages.get(name, 0), left))
                        waits[name] += taken
                        left -= taken
            waits["rob"] = key.result - key.own_done
            key.waits = waits
    for lane_keys in trace["keys"]:
        for position, key in enumerate(lane_keys):
            if key.waits["rob"] > 0:
                blocker = position - 1
                while blocker > 0 and lane_keys[blocker].result > lane_keys[blocker].own_done:
                    blocker -= 1
                key.blocker = lane_keys[blocker]


def episode_waits(trace, episode):
    waits = {"arbitration": 0, "credit": 0}
    # the time from a refused request to the next one goes to the cause of its refusal
    for position, refusal in enumerate(episode.refusals):
        start = episode.requests[position]
        end = episode.requests[position + 1] if position + 1 < len(episode.requests) else episode.grant
        shard = hash_shard(episode.hash)
        others = [lane for lane in trace["grants_by_edge"].get((refusal, shard), []) if lane != episode.lane]
        waits["arbitration" if others else "credit"] += end - start
    waits["arbitration"] += episode.grant - episode.requests[-1] - CROSSBAR_EDGES
    waits["queue"] = episode.credit - episode.grant - QUEUE_EDGES
    waits["table"] = episode.head - episode.credit - TABLE_EDGES
    waits["reply"] = episode.reply - episode.head - REPLY_EDGES
    return waits


def hash_shard(value):
    return value & 7


# figures
def percentile(sorted_values, fraction):
    if not sorted_values:
        return None
    rank = max(1, math.ceil(fraction * len(sorted_values)))
    return sorted_values[rank - 1]


def distribution(values):
    ordered = sorted(values)
    if not ordered:
        return None
    return {"count": len(ordered), "min": ordered[0], "mean": sum(ordered) / len(ordered),
            "p50": percentile(ordered, 0.50), "p99": percentile(ordered, 0.99), "max": ordered[-1]}


def in_flight_drained(keys, start):
    events = []
    for lane_keys in keys:
        for key in lane_keys:
            events.append((key.accept, 1))
            events.append((key.result, -1))
    events.sort()
    count = 0
    position = 0
    while position < len(events):
        edge = events[position][0]
        while position < len(events) and events[position][0] == edge:
            count += events[position][1]
            position += 1
        if edge >= start and count == 0:
            return edge
    return None


def workload_phases(trace, run_figures):
    resets = trace["resets"]
    if len(resets) < 1:
        raise Broken("the workload trace holds no latency reset of the bench")
    phases = []
    all_keys = [key for lane_keys in trace["keys"] for key in lane_keys]
    for position, (name, window) in enumerate(PHASES):
        if position >= len(resets):
            raise Broken(f"the workload trace holds {len(resets)} latency resets, none for the {name} phase")
        start = resets[position]
        drained = in_flight_drained(trace["keys"], start + window)
        if drained is None:
            raise Broken(f"the lanes never drained after the {name} phase")
        members = [key for key in all_keys if start < key.result <= drained]
        accepted = [key for key in all_keys if start < key.accept <= start + window]
        phase = {"name": name, "start": start, "window": window, "drained": drained, "keys": members,
                 "keys_per_cycle": len(accepted) / window,
                 "lane_keys_per_cycle": [sum(1 for key in accepted if key.lane == lane) / window
                                         for lane in range(LANES)]}
        check_against_bench(phase, run_figures)
        phases.append(phase)
    return phases


# the scoreboard's own figures of each phase must come out of the trace unchanged
def check_against_bench(phase, figures):
    name = phase["name"]
    latencies = [key.latency for key in phase["keys"]]
    expected = {f"workload_{name}_mean_latency_cycles": (round(sum(latencies) / len(latencies), 2), 0.006),
                f"workload_{name}_max_latency_cycles": (max(latencies), 0)}
    throughput = {"hit": "hit_keys_per_cycle", "miss": "miss_keys_per_cycle"}.get(name)
    if throughput:
        expected[throughput] = (round(phase["keys_per_cycle"], 3), 0.0006)
    for figure, (value, tolerance) in expected.items():
        if figure not in figures:
            raise Broken(f"the bench printed no FIGURE {figure}")
        if abs(figures[figure] - value) > tolerance:
            raise Broken(f"{name} phase: the trace gives {figure} {value}, the bench {figures[figure]}")


def uncontended(trace):
    all_keys = sorted((key for lane_keys in trace["keys"] for key in lane_keys), key=lambda key: key.accept)
    alone = []
    busy_until = -1
    for position, key in enumerate(all_keys):
        following = all_keys[position + 1].accept if position + 1 < len(all_keys) else None
        if key.accept > busy_until and (following is None or following > key.result):
            alone.append(key)
        busy_until = max(busy_until, key.result)
    table = []
    for lane in range(LANES):
        hits = [key.latency for key in alone if key.lane == lane and key.hit]
        misses = [key.latency for key in alone if key.lane == lane and not key.hit]
        table.append({"lane": lane, "hits": hits, "misses": misses})
    return table


def cause_totals(keys):
    totals = dict.fromkeys(CAUSE_NAMES, 0)
    longest = dict.fromkeys(CAUSE_NAMES, 0)
    for key in keys:
        for name, value in key.waits.items():
            totals[name] += value
            longest[name] = max(longest[name], value)
    return totals, longest


def dominant(key):
    name = max(key.waits, key=lambda cause: key.waits[cause])
    return name, key.waits[name]


def ready_low_share(trace, phase):
    # lane_ready as the monitor saw it, counted over the phase's window
    start, end = phase["start"], phase["start"] + phase["window"]
    low = 0
    state = 0xFF
    edge = start
    for change, mask in trace["ready"]:
        if change > end:
            break
        if change > start:
            low += (change - edge) * (LANES - bin(state).count("1"))
            edge = change
        state = mask
    low += (end - edge) * (LANES - bin(state).count("1"))
    return low / (LANES * phase["window"])


# report
def fmt(value, digits=0):
    if value is None:
        return "missing"
    if digits:
        return f"{value:.{digits}f}"
    return f"{value:,}" if isinstance(value, int) else f"{value:g}"


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


WAIT_PHRASES = {
    "ingress": "at the ingress buffer while ``lane_ready`` was low",
    "issue": "in the PMT behind older unsent requests",
    "arbitration": "refused by the request crossbar's arbitration",
    "credit": "refused by the request crossbar for want of a credit",
    "queue": "in the shard's request queue",
    "table": "in the shard's request flop, held for a reply slot or the drain stall",
    "reply": "losing the reply crossbar's arbitration",
    "rob": "in the ROB behind an older key",
}


def cycles(count):
    return f"{count} cycle{'' if count == 1 else 's'}"


def describe_key(key):
    parts = [f"{cycles(value)} {WAIT_PHRASES[name]}"
             for name, value in sorted(key.waits.items(), key=lambda item: -item[1]) if value > 0]
    kind = "hit" if key.hit else ("miss" if key.owner else "miss merged into an older request")
    text = f"a {kind} on lane {key.lane}, accepted at edge {key.accept:,} and returned after {cycles(key.latency)}"
    if parts:
        text += ", of which " + ", ".join(parts)
    return text


# why a lane's younger requests can be granted first, release 1.0 and the patched crossbar
OWN_LANE_REASON = ("since the crossbar's fairness rule (implementation plan, section Request crossbar) is kept "
                   "per lane and not per request")
PATCHED_OWN_LANE_REASON = ("since only the request whose refusal starts the lane's wait is kept ahead of the "
                           "lane's later requests, and a request held out meanwhile is not (implementation plan, "
                           "section Refused requests)")


def refusal_story(trace, key):
    episode = key.episode
    shard = hash_shard(episode.hash)
    others = 0
    own = 0
    for edge in range(episode.requests[0], episode.grant):
        for lane in trace["grants_by_edge"].get((edge, shard), []):
            if lane == key.lane:
                own += 1
            else:
                others += 1
    text = (f"Its request to shard {shard} was refused {len(episode.refusals)} times, and each refusal sent it "
            f"back to the PMT to be issued again. Meanwhile the shard granted {others} requests "
            f"of other lanes")
    if own:
        text += f" and {own} younger requests of the same lane, " + OWN_LANE_REASON
    return text + "."


def longest_waits(level, trace, phase):
    keys = phase["keys"]
    worst = max(keys, key=lambda key: key.latency)
    ties = sum(1 for key in keys if key.latency == worst.latency)
    lines = [f"The longest wait of the phase at {level} is {cycles(worst.latency)}"
             + (f", reached by {ties:,} keys" if ties > 1 else "")
             + f". The first to reach it is {describe_key(worst)}."]
    if worst.episode is not None and worst.episode.refusals and worst.waits["arbitration"] + worst.waits["credit"] > 0:
        lines.append(refusal_story(trace, worst))
    if worst.waits["rob"] > 0 and worst.blocker is not None:
        blocker = worst.blocker
        name, value = dominant(blocker)
        lines.append(f"The ROB held it behind {describe_key(blocker)}.")
        if blocker.episode is not None and blocker.episode.refusals and name in ("arbitration", "credit"):
            lines.append(refusal_story(trace, blocker))
    return " ".join(lines)


def phase_section(results, name):
    out = []
    rows = []
    for level in results:
        phase = level["phases"].get(name)
        if phase is None:
            rows.append([level["label"], "missing", level["workload_missing"]])
            continue
        rows.append([level["label"], f"{phase['keys_per_cycle']:.3f}",
                     ", ".join(f"{value:.3f}" for value in phase["lane_keys_per_cycle"])])
    out.append(table(["Design", "Keys per cycle", "Lanes 0 to 7"], rows))
    out.append("")
    for level in results:
        phase = level["phases"].get(name)
        if phase is None:
            continue
        if level.get("same_as_rtl"):
            out.append(f"At {level['short']} every key of the phase is accepted and returned at the same edges as in "
                       f"the RTL run, so the RTL's figures above hold for it as well.")
            out.append("")
            continue
        rows = []
        for lane in list(range(LANES)) + ["all"]:
            figures = distribution([key.latency for key in phase["keys"] if lane == "all" or key.lane == lane])
            rows.append([str(lane), f"{figures['count']:,}", figures["min"], f"{figures['mean']:.2f}", figures["p50"],
                         figures["p99"], figures["max"]])
        out.append(f"Latency in cycles at {level['short']}, of the keys returned from edge {phase['start']:,} to "
                   f"edge {phase['drained']:,}:")
        out.append("")
        out.append(table(["Lane", "Keys", "Min", "Mean", "P50", "P99", "Max"], rows))
        out.append("")
        totals, longest = cause_totals(phase["keys"])
        total = sum(totals.values())
        if total == 0:
            out.append(f"No key of the phase waited beyond its uncontended latency at {level['short']}.")
            out.append("")
            continue
        rows = [[text, f"{totals[cause]:,}", f"{100.0 * totals[cause] / total:.1f}%", longest[cause]]
                for cause, text in CAUSES]
        out.append(f"Cycles beyond the uncontended latency at {level['short']}, by the unit that held the key, "
                   f"{total:,} in all:")
        out.append("")
        out.append(table(["Unit", "Cycles", "Share", "Longest wait of one key"], rows))
        out.append("")
        rob_hits = sum(key.waits["rob"] for key in phase["keys"] if key.hit)
        text = (f"``lane_ready`` was low in {100.0 * ready_low_share(level['trace'], phase):.1f}% of the lane cycles "
                f"of the window.")
        if rob_hits:
            text += (f" Hits spent {100.0 * rob_hits / totals['rob']:.0f}% of the ROB's cycles, waiting behind "
                     f"older misses of their lane.")
        out.append(text + " " + longest_waits(level["short"], level["trace"], phase))
        out.append("")
    return out


# baseline figures, read back from the tables of an earlier report of this script
LEVELS = (("RTL", "RTL"), ("Gate level", "gate level"))
LATENCY_HEADER = ["Lane", "Keys", "Min", "Mean", "P50", "P99", "Max"]


def read_baseline(path):
    with open(path) as source:
        text = source.read()
    match = re.search(r"in a working tree at commit ([0-9a-f]{12}), (with|without) uncommitted changes", text)
    if match is None:
        raise Broken(f"baseline {path}: no commit in its section Runs")
    baseline = {"path": path, "commit": match.group(1), "dirty": match.group(2) == "with", "phases": {}}
    for name, _ in PHASES:
        heading = f"{name.capitalize()} phase"
        section = re.search(rf"^{heading}\n~+\n(.*?)(?=^\S[^\n]*\n[-~]+\n|\Z)", text, re.M | re.S)
        if section is None:
            raise Broken(f"baseline {path}: no section {heading}")
        baseline["phases"][name] = baseline_phase(f"baseline {path}, {heading.lower()}", section.group(1))
    return baseline


def baseline_phase(where, text):
    lines = text.splitlines()
    figures = {}
    for label, short in LEVELS:
        if re.search(rf"^{label} +missing ", text, re.M):
            figures[short] = None
            continue
        if f"At {short} every key of the phase is accepted and returned at the same edges as in the RTL run" in text:
            if figures.get("RTL") is None:
                raise Broken(f"{where}: {short} refers to RTL figures that the phase does not give")
            figures[short] = figures["RTL"]
            continue
        start = [number for number, line in enumerate(lines) if line.startswith(f"Latency in cycles at {short},")]
        if len(start) != 1:
            raise Broken(f"{where}: no latency table at {short}")
        table_lines = lines[start[0] + 2:]
        rule = re.compile(r"=+( =+)*$")
        if len(table_lines) < 4 or not rule.match(table_lines[0]) or table_lines[1].split() != LATENCY_HEADER:
            raise Broken(f"{where}: the latency table at {short} does not open with the columns "
                         f"{', '.join(LATENCY_HEADER)}")
        body = []
        for line in table_lines[3:]:
            if rule.match(line):
                break
            body.append(line.split())
        rows = [cells for cells in body if cells[:1] == ["all"]]
        if len(rows) != 1 or len(rows[0]) != len(LATENCY_HEADER):
            raise Broken(f"{where}: the latency table at {short} has no complete row all")
        cells = rows[0]
        try:
            figures[short] = {"count": int(cells[1].replace(",", "")), "p99": int(cells[5]), "max": int(cells[6])}
        except ValueError:
            raise Broken(f"{where}: unreadable figure in the row all at {short}: {' '.join(cells)}")
    return figures


def baseline_section(baseline, results):
    lines = ["Baseline", "--------", ""]
    dirty = "with uncommitted changes" if baseline["dirty"] else "without uncommitted changes"
    lines.append(f"The table below sets the figures of {baseline['path']} (before) beside this report's (now). "
                 f"That report was written by this script in a working tree at commit {baseline['commit']}, "
                 f"{dirty}, as its section Runs states. Keys, P99 and Max are those of the row ``all`` of each "
                 f"phase's latency table, in cycles. Where a report found every key of a phase at the same edges "
                 f"in both runs, its gate-level figures are the RTL's.")
    lines.append("")
    rows = []
    for name, _ in PHASES:
        for level in results:
            before = baseline["phases"][name][level["short"]]
            phase = level["phases"].get(name)
            after = distribution([key.latency for key in phase["keys"]]) if phase else None
            row = [name.capitalize(), level["label"]]
            for figure in ("count", "p99", "max"):
                row += [fmt(before[figure]) if before else "missing", fmt(after[figure]) if after else "missing"]
            rows.append(row)
    lines.append(table(["Phase", "Design", "Keys before", "Keys now", "P99 before", "P99 now", "Max before",
                        "Max now"], rows))
    lines.append("")
    return lines


def write_doc(path, command, state, results, baseline):
    lines = []
    title = "Springbok-DENC latency"
    lines += [title, "=" * len(title), ""]
    lines.append("This document is generated by scripts/latency_report.py, which ``make latency`` runs "
                 "(scripts/latency.mk). Change the script or the runs and generate it again rather than editing it.")
    lines.append("")
    lines.append("Each lane of ``springbok_denc`` returns its results in the order of its keys, so a key's latency "
                 "is the time that it spends in its own path plus any time that its result waits in the ROB behind "
                 "an older key. The figures below come from the bench's ``test=workload`` and ``test=latency`` runs "
                 "on the RTL and on the final netlists. A monitor bound into the bench (tb/denc_latency_monitor.sv) "
                 "logs every key at the block ports and at the ports of the eight ``denc_shard`` instances, whose "
                 "names the netlists keep, so both runs are traced in the same way. Edges are counted as the bench "
                 "counts them, from the edge that accepts a key to the edge that takes its result.")
    lines.append("")

    lines += ["Runs", "----", ""]
    dirty = "with uncommitted changes" if state["dirty"] else "without uncommitted changes"
    changed = state["rtl_changed"] + state["tb_changed"]
    text = f"The runs were made with ``{command}`` in a working tree at commit {state['commit'][:12]}, {dirty}."
    tree = state["tree"]
    if state["patches"]:
        text += (f" The RTL and the bench are those of {state['design']}, in {tree}, which holds the tree's rtl/ "
                 f"and tb/ with the patches below applied.")
    if changed:
        text += f" Under rtl/ and tb/ these files differ from {'the commit' if tree else 'it'}: {', '.join(changed)}."
    if state["patches"]:
        text += (f" The script applied the patches again to its own copy of rtl/ and tb/ and found every file that "
                 f"it builds as in {tree}. The RTL, the bench and the monitor were copied from {tree} when the "
                 f"script started, and both designs were built from the copy.")
    else:
        text += (" The RTL, the bench and the monitor were copied from that tree when the script started, and "
                 "both designs were built from the copy.")
    lines.append(text + " The bench's files are used as they stand, the monitor is added by a bind statement, and "
                 "every run must end with BENCH PASS.")
    lines.append("")
    if state["patches"]:
        rows = [[patch["path"], patch["sha256"], patch["state"]] for patch in state["patches"]]
        lines.append(table(["Patch", "sha256", "Against the commit"], rows))
        lines.append("")
    rows = []
    for level in results:
        for test in TESTS:
            record = level["runs"].get(test)
            if record is None:
                rows.append([level["label"], f"``test={test}``", "missing", level["missing"].get(test, "not run")])
            else:
                rows.append([level["label"], f"``test={test}``", f"{record['seconds']:.1f} s", "BENCH PASS"])
    lines.append(table(["Design", "Bench run", "Simulation", "Result"], rows))
    lines.append("")
    for level in results:
        lines.append(f"{level['label']}: {level['description']}")
        lines.append("")
    if state.get("agreement"):
        lines.append(" ".join(state["agreement"]))
        lines.append("")

    lines += ["Attribution", "-----------", ""]
    lines.append("A key's latency beyond the uncontended 7 cycles of a hit or 17 of a miss is split into the units "
                 "below, from the edges at which the key or its request passed the partition ports. The shares add "
                 "up to the whole excess of every hit and of every miss that made its own request.")
    lines.append("")
    rows = [
        ["Ingress", "edges from acceptance to the partition's ``key_valid`` beyond 2",
         "``lane_ready`` low, so the two-entry buffer holds the key"],
        ["PMT issue", "edges from the search to the first ``lreq_valid`` of the key's PMT entry beyond 1",
         "older unsent entries of the lane go first, one request per cycle"],
        ["Crossbar arbitration", "edges from a refused request to the next one, when the shard granted another "
         "lane in the refusal's cycle", "another lane won the shard"],
        ["Crossbar credit", "the same, when the shard granted nobody", "the shard had no credit left"],
        ["Request queue", "edges from ``sreq_valid`` to ``sreq_credit`` beyond 1", "older requests in the queue"],
        ["Shard read", "edges from ``sreq_credit`` to the reply head beyond 3",
         "no free reply slot, the drain stall, or earlier replies in the reply queue"],
        ["Reply arbitration", "edges from the reply head to ``lrsp_valid`` beyond 1",
         "another shard's head won the lane"],
        ["ROB", "edges from the key's own completion to its result", "an older key of the lane was not done"],
    ]
    lines.append(table(["Unit", "Measured as", "Cause"], rows))
    lines.append("")
    lines.append("A key merged into an older request of its lane takes that request's waits from the last unit "
                 "backwards, as far as they fall after its own search. For every phase the script checks that the "
                 "mean and maximum latency, and the hit and miss keys per cycle, equal the figures that the bench "
                 "prints.")
    lines.append("")

    lines += ["Uncontended latency", "-------------------", ""]
    lines.append(f"A key is counted here when no other key of any lane is in flight from its acceptance to its "
                 f"result. In ``test=latency`` these are, on each lane and for each shard, a new key, the same key "
                 f"again from the cache, and a key already in the table. Hit and miss follow the partition's "
                 f"``hit_event`` and ``miss_event``. The bounds are {HIT_BOUND} cycles for a hit and {MISS_BOUND} "
                 f"for a miss (interface specification, section Code interface). Each cell gives the range in cycles "
                 f"and, in brackets, the number of keys.")
    lines.append("")
    rows = []
    for lane in range(LANES):
        row = [str(lane)]
        for level in results:
            figures = level["uncontended"]
            if figures is None:
                row += ["missing", "missing"]
                continue
            hits, misses = figures[lane]["hits"], figures[lane]["misses"]
            row.append(f"{min(hits)} to {max(hits)} ({len(hits)})" if hits else "none")
            row.append(f"{min(misses)} to {max(misses)} ({len(misses)})" if misses else "none")
        rows.append(row)
    header = ["Lane"]
    for level in results:
        header += [f"Hit, {level['short']}", f"Miss, {level['short']}"]
    lines.append(table(header, rows))
    lines.append("")
    for level in results:
        figures = level["uncontended"]
        if figures is None:
            lines.append(f"{level['label']}: missing, {level['missing'].get('latency', 'not run')}.")
            lines.append("")
            continue
        hit_max = max(max(entry["hits"]) for entry in figures if entry["hits"])
        miss_max = max(max(entry["misses"]) for entry in figures if entry["misses"])
        verdict = "within" if hit_max <= HIT_BOUND and miss_max <= MISS_BOUND else "outside"
        lines.append(f"At {level['short']} the longest hit takes {hit_max} cycles and the longest miss {miss_max}, "
                     f"{verdict} the bounds.")
        lines.append("")

    lines += ["Sustained load", "--------------", ""]
    lines.append("``test=workload`` runs three phases, each opened by a latency reset of the bench. In the hit phase "
                 "every lane presents one of its four cached keys in every cycle for 8,000 cycles. In the miss phase "
                 "every lane presents, in every cycle for 20,000 cycles, one of 56 keys that the tables hold and no "
                 "cache does. In the mixed phase every lane keeps two keys queued for 20,000 cycles, 55% of them "
                 "the lane's four keys of the hit phase, 40% keys held in the tables and 5% new keys. Keys per cycle "
                 "count the keys accepted in the window. A phase's latencies are those of the keys returned from its "
                 "latency reset until the lanes have drained, as the bench counts them. P50 and P99 are "
                 "nearest-rank percentiles.")
    lines.append("")
    for name, _ in PHASES:
        heading = f"{name.capitalize()} phase"
        lines += [heading, "~" * len(heading), ""]
        lines += phase_section(results, name)

    if baseline:
        lines += baseline_section(baseline, results)

    with open(path, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")


def analyse(level, hasher):
    level["phases"] = {}
    level["uncontended"] = None
    level["workload"] = None
    level["workload_missing"] = level["missing"].get("workload", "not run")
    workload = level["runs"].get("workload")
    if workload is not None:
        trace = read_trace(workload["trace"])
        attribute(trace, hasher)
        level["trace"] = trace
        level["workload"] = workload
        for phase in workload_phases(trace, workload["figures"]):
            level["phases"][phase["name"]] = phase
    latency = level["runs"].get("latency")
    if latency is not None:
        trace = read_trace(latency["trace"])
        attribute(trace, hasher)
        level["latency_trace"] = trace
        level["uncontended"] = uncontended(trace)
        figures = latency["figures"]
        hit_max = max(max(entry["hits"]) for entry in level["uncontended"] if entry["hits"])
        miss_max = max(max(entry["misses"]) for entry in level["uncontended"] if entry["misses"])
        if figures.get("hit_latency_cycles") != hit_max or figures.get("miss_latency_cycles") != miss_max:
            raise Broken(f"{level['label']}: the trace gives hit {hit_max} and miss {miss_max} cycles, the bench "
                         f"{figures.get('hit_latency_cycles')} and {figures.get('miss_latency_cycles')}")


def agreement(rtl, gate):
    notes = []
    gate["same_as_rtl"] = False
    for test in TESTS:
        if test not in rtl["runs"] or test not in gate["runs"]:
            continue
        paths = []
        for level in (rtl, gate):
            trace = level["trace"] if test == "workload" else level["latency_trace"]
            paths.append([(key.lane, key.accept, key.result, key.hit)
                          for lane_keys in trace["keys"] for key in lane_keys])
        differing = sum(1 for left, right in zip(*paths) if left != right) + abs(len(paths[0]) - len(paths[1]))
        if differing:
            notes.append(f"In ``test={test}`` {differing:,} of {len(paths[0]):,} keys differ between the RTL and the "
                         f"gate-level run in lane, acceptance, result edge or hit.")
        else:
            gate["same_as_rtl"] = gate["same_as_rtl"] or test == "workload"
            notes.append(f"In ``test={test}`` every one of the {len(paths[0]):,} keys is accepted and returned at the "
                         f"same edges, and hits or misses, in both runs.")
    return notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--shard-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--record-only", action="store_true",
                        help="read the baseline and the netlists' build records and stop, without a simulation")
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", "build/kit/asap7"))
    parser.add_argument("--doc", default="doc/latency.rst")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=2400)
    parser.add_argument("--skip-gate", action="store_true", help="write the gate-level figures as missing")
    parser.add_argument("--design", default="design.json", help="design description of the RTL and bench to run")
    parser.add_argument("--patch", action="append", default=[],
                        help="a patch that made the design's sources from rtl/ and tb/, once for each")
    parser.add_argument("--baseline", help="an earlier report of this script to set beside the new figures")
    args = parser.parse_args()
    if args.patch:
        global OWN_LANE_REASON
        OWN_LANE_REASON = PATCHED_OWN_LANE_REASON
    threads = max(1, min(args.threads, 4))
    os.chdir(ROOT)
    started = time.time()
    command = " ".join([os.path.relpath(sys.argv[0], ROOT)] + sys.argv[1:])

    try:
        # a baseline that can't be read stops the report before anything is built
        baseline = read_baseline(args.baseline) if args.baseline else None
        shard = netlist_state(args.shard_netlist)
        top = netlist_state(args.top_netlist)
        source = netlist_source(shard, top)
        if args.record_only:
            print(f"latency: the final netlists were {source}")
            if baseline:
                log(f"baseline {baseline['path']}, commit {baseline['commit']}:")
                for name, _ in PHASES:
                    for short, figures in baseline["phases"][name].items():
                        text = ("missing" if figures is None else
                                f"{figures['count']:,} keys, P99 {figures['p99']}, max {figures['max']}")
                        log(f"  {name} phase at {short}: {text}")
            return 0
        os.makedirs(args.work, exist_ok=True)
        state = checkout_state()
        state["design"] = args.design
        state["patches"] = patch_state(args.patch)
        copies = snapshot(args.work, args.design, args.patch)
        state["tree"] = copies["tree"]
        hasher = Hasher()
        if not args.skip_gate and not os.path.isdir(args.kit):
            raise Broken(f"no kit at {args.kit} (run make kit)")

        rtl = {"label": "RTL", "short": "RTL", "runs": {}, "missing": {}}
        rtl_work = os.path.join(args.work, "rtl")
        built = build_rtl(rtl_work, copies, threads, args.timeout)
        macro = os.path.join(copies["tree"], MACRO_MODEL)
        where = f"in {copies['tree']}" if copies["tree"] else "in the working tree above"
        rtl["description"] = (f"the RTL of {args.design} with the kit's clock gate model ({CLOCK_GATE_MODEL}) and "
                              f"the macro model ({macro}), {where}; Verilator build {built:.0f} s.")
        for test in TESTS:
            rtl["runs"][test] = simulate(rtl_work, test, args.timeout)
            log(f"RTL test={test}: {rtl['runs'][test]['seconds']:.0f} s")

        gate = {"label": "Gate level", "short": "gate level", "runs": {}, "missing": {}}
        gate["description"] = (f"the final netlists {source}, {top['path']} (sha256 {top['sha256']}, written "
                               f"{top['date']} UTC) and {shard['path']} (sha256 {shard['sha256']}, written "
                               f"{shard['date']} UTC), with cell models read from the kit's TT Liberty, the clock "
                               f"gate model of the scan check and the macro model ({macro}), without delays")
        if args.skip_gate:
            for test in TESTS:
                gate["missing"][test] = "the gate-level run was left out (--skip-gate)"
            gate["description"] += ". The gate-level runs were left out."
        else:
            gate_work = os.path.join(args.work, "gate")
            built = build_gate(gate_work, copies, args.kit, args.shard_netlist, args.top_netlist, threads,
                               args.timeout)
            gate["description"] += f"; Verilator build {built:.0f} s."
            for test in TESTS:
                gate["runs"][test] = simulate(gate_work, test, args.timeout)
                log(f"gate test={test}: {gate['runs'][test]['seconds']:.0f} s")

        for level in (rtl, gate):
            analyse(level, hasher)
        state["agreement"] = agreement(rtl, gate)
        write_doc(args.doc, command, state, [rtl, gate], baseline)
    except (Broken, OSError, ValueError, KeyError) as error:
        print(f"LATENCY ERROR: {type(error).__name__}: {error}")
        return 2
    log(f"wrote {args.doc} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
