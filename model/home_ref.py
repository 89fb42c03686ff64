#!/usr/bin/env python3

import argparse
import random
import sys
from collections import deque, namedtuple

MEMORY = 32
CORES = 32
SUBBANKS = 8
SETS = 64
WAYS = 8
ENTRIES = 16
WAIT_SLOTS = 4

DIR_I, DIR_V, DIR_S, DIR_O = "I", "V", "S", "O"

REQUEST_OPS = {"GetS", "GetM"}
RESPONSE_OPS = {"PutM", "PutE", "RecallData", "MemData"}
UNBLOCK_OPS = {"Unblock", "InvAck", "RecallAbsent", "MemWrAck"}

Message = namedtuple("Message", "network op node hid line data")


class ProtocolError(Exception):
    pass


def make(network, op, node, line, hid=None, data=None):
    return Message(network, op, node, hid, line, data)


# ADDRESS MAP

def fold(line):
    value = 0
    for group in range(8):
        value ^= (line >> (14 + 3 * group)) & 7
    return value


def subbank_of(line, hash_select):
    index = (line >> 5) & 7
    return index ^ fold(line) if hash_select else index


def set_of(line):
    return (line >> 8) & 0x3F


def tag_of(line):
    return ((line >> 14) << 5) | (line & 0x1F)


def line_of(tag, set_index, subbank, hash_select):
    upper = tag >> 5
    line = (upper << 14) | (set_index << 8) | (tag & 0x1F)
    index = subbank ^ fold(line) if hash_select else subbank
    return line | (index << 5)


# SLICE

class Way:
    def __init__(self):
        self.state = DIR_I
        self.line = None
        self.dirty = False
        self.sharers = set()
        self.data = None

    def owner(self):
        assert self.state == DIR_O and len(self.sharers) == 1
        return next(iter(self.sharers))


class Transaction:
    def __init__(self, hid, line, way, requester, grant):
        self.hid = hid
        self.line = line
        self.way = way
        self.requester = requester
        self.grant = grant
        self.need_data = True
        self.wait_unblock = True
        self.wait_mem = False
        self.invs = 0
        self.victim = None
        self.wait_wrack = False
        self.writeback_pending = False
        self.recall_core = None
        self.recall_victim = False
        self.absent_in = False
        self.evict_in = False

    def recalling(self):
        return self.recall_core is not None

    def data_ready(self):
        return (self.need_data and not self.wait_mem
                and (self.invs == 0 or self.victim is not None)
                and not (self.recalling() and not self.recall_victim))

    def victim_done(self):
        return (self.invs == 0 and not self.wait_wrack and not self.writeback_pending
                and not (self.recalling() and self.recall_victim))

    def done(self):
        return (not self.need_data and not self.wait_unblock and not self.wait_mem
                and self.victim is None and not self.recalling() and self.victim_done())


class SubBank:
    def __init__(self, index, entries):
        self.index = index
        self.sets = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.entries = [None] * entries
        self.wait = []
        self.pointer = 0


class Slice:
    def __init__(self, hash_select=0, way_mask=0xFF, entries=ENTRIES):
        self.hash_select = hash_select
        self.way_mask = way_mask
        self.subbanks = [SubBank(index, entries) for index in range(SUBBANKS)]
        self.request_out_held = False
        self.held = []
        self.hits = 0
        self.misses = 0

    # LOOKUP HELPERS

    def bank(self, line):
        return self.subbanks[subbank_of(line, self.hash_select)]

    def entry(self, hid):
        bank = self.subbanks[hid >> 5]
        slot = hid & 0x1F
        if slot >= len(bank.entries) or bank.entries[slot] is None:
            raise ProtocolError("message for HID %#x, which is not open" % hid)
        return bank, bank.entries[slot]

    @staticmethod
    def blockers(bank, line):
        return {t.hid for t in bank.entries if t is not None and (t.line == line or t.victim == line)}

    @staticmethod
    def find_way(bank, line):
        for way in bank.sets[set_of(line)]:
            if way.state != DIR_I and way.line == line:
                return way
        return None

    def choose_way(self, bank, line):
        ways = bank.sets[set_of(line)]
        allowed = [w for w in range(WAYS) if (self.way_mask or 0xFF) >> w & 1]
        held = {t.way for t in bank.entries if t is not None and set_of(t.line) == set_of(line)}
        for w in allowed:
            if ways[w].state == DIR_I and w not in held:
                return w
        for step in range(WAYS):
            w = (bank.pointer + step) % WAYS
            if w in allowed and w not in held:
                bank.pointer = (w + 1) % WAYS
                return w
        return None

    # REQUESTS

    def request(self, op, core, line):
        if op not in REQUEST_OPS:
            return []
        out = []
        bank = self.bank(line)
        if self.request_out_held and self.held:
            return [make("rsp", "Retry", core, line, data=0)]
        blocking = self.blockers(bank, line)
        if blocking:
            return self.park(bank, op, core, line, blocking)
        if None not in bank.entries:
            return self.park(bank, op, core, line, {t.hid for t in bank.entries})
        if self.find_way(bank, line) is None and self.choose_way(bank, line) is None:
            held = {t.hid for t in bank.entries if t is not None and set_of(t.line) == set_of(line)}
            return self.park(bank, op, core, line, held)
        self.lookup(bank, op, core, line, out)
        return self.release(out)

    def park(self, bank, op, core, line, mask):
        if len(bank.wait) >= WAIT_SLOTS:
            return [make("rsp", "Retry", core, line, data=0)]
        bank.wait.append((op, core, line, set(mask)))
        return []

    def lookup(self, bank, op, core, line, out):
        slot = bank.entries.index(None)
        hid = bank.index << 5 | slot
        way = self.find_way(bank, line)
        if way is not None:
            self.hits += 1
            index = bank.sets[set_of(line)].index(way)
            t = Transaction(hid, line, index, core, None)
            bank.entries[slot] = t
            self.hit(t, way, op, core, line, out)
        else:
            self.misses += 1
            index = self.choose_way(bank, line)
            way = bank.sets[set_of(line)][index]
            t = Transaction(hid, line, index, core, "DataE" if op == "GetS" else "DataM")
            bank.entries[slot] = t
            self.miss(t, way, line, out)
            way.line = line
            self.set_owner(way, core)
        self.advance(bank, t, out)

    @staticmethod
    def set_owner(way, core):
        way.state = DIR_O
        way.dirty = True
        way.sharers = {core}

    def hit(self, t, way, op, core, line, out):
        if way.state == DIR_V:
            t.grant = "DataE" if op == "GetS" else "DataM"
            self.set_owner(way, core)
        elif way.state == DIR_S:
            if op == "GetS":
                t.grant = "DataS"
                way.sharers.add(core)
            else:
                t.grant = "DataM"
                others = sorted(way.sharers - {core})
                self.invalidate(t, line, others, out)
                self.set_owner(way, core)
        else:
            owner = way.owner()
            if owner != core and op == "GetS":
                t.grant = "DataS"
                self.recall(t, "RecallS", line, owner, False, out)
                way.state = DIR_S
                way.sharers = {owner, core}
            else:
                t.grant = "DataE" if op == "GetS" else "DataM"
                self.recall(t, "RecallI", line, owner, False, out)
                self.set_owner(way, core)

    def miss(self, t, way, line, out):
        t.wait_mem = True
        if way.state in (DIR_V, DIR_S):
            t.victim = way.line
            if way.state == DIR_S:
                self.invalidate(t, way.line, sorted(way.sharers), out)
            if way.dirty:
                t.wait_wrack = True
                out.append(make("rsp", "WbData", MEMORY, way.line, t.hid, way.data))
        elif way.state == DIR_O:
            t.victim = way.line
            t.writeback_pending = True
            self.recall(t, "RecallI", way.line, way.owner(), True, out)
        if not t.writeback_pending:
            out.append(make("req", "MemRead", MEMORY, line, t.hid))
            way.data = None

    @staticmethod
    def invalidate(t, line, cores, out):
        t.invs = len(cores)
        for core in cores:
            out.append(make("req", "Inv", core, line, t.hid))

    @staticmethod
    def recall(t, op, line, core, victim, out):
        t.recall_core = core
        t.recall_victim = victim
        t.absent_in = False
        t.evict_in = False
        out.append(make("req", op, core, line, t.hid))

    # SEND OPERATIONS AND CLOSING

    def advance(self, bank, t, out):
        way = bank.sets[set_of(t.line)][t.way]
        if t.writeback_pending and not t.recalling():
            t.writeback_pending = False
            t.wait_wrack = True
            out.append(make("rsp", "WbData", MEMORY, t.victim, t.hid, way.data))
            out.append(make("req", "MemRead", MEMORY, t.line, t.hid))
            way.data = None
        if t.data_ready():
            t.need_data = False
            out.append(make("rsp", t.grant, t.requester, t.line, t.hid, way.data))
        if t.victim is not None and t.victim_done():
            t.victim = None
        if t.done():
            bank.entries[t.hid & 0x1F] = None
            self.replay(bank, out)

    def replay(self, bank, out):
        waiting = bank.wait
        bank.wait = []
        for op, core, line, mask in waiting:
            open_hids = {t.hid for t in bank.entries if t is not None}
            if mask & open_hids:
                bank.wait.append((op, core, line, mask))
            else:
                out.extend(self.request(op, core, line))

    # RESPONSES AND UNBLOCKS

    def response(self, op, node, line=None, hid=None, data=None):
        if op not in RESPONSE_OPS:
            return []
        out = []
        if op in ("PutM", "PutE"):
            bank = self.bank(line)
            for t in bank.entries:
                if t is None or t.recall_core != node:
                    continue
                if (t.victim if t.recall_victim else t.line) != line:
                    continue
                if t.evict_in:
                    raise ProtocolError("second eviction for one recall")
                t.evict_in = True
                if op == "PutM":
                    bank.sets[set_of(t.line)][t.way].data = data
                if t.absent_in:
                    t.recall_core = None
                self.advance(bank, t, out)
                return self.release(out)
            way = self.find_way(bank, line)
            if way is not None and way.state == DIR_O and way.sharers == {node}:
                way.state = DIR_V
                way.sharers = set()
                if op == "PutM":
                    way.data = data
            return self.release(out)
        bank, t = self.entry(hid)
        way = bank.sets[set_of(t.line)][t.way]
        if op == "RecallData":
            if t.recall_core != node or t.absent_in or t.evict_in:
                raise ProtocolError("RecallData that no recall waits for")
            way.data = data
            t.recall_core = None
        else:
            if not t.wait_mem or t.writeback_pending:
                raise ProtocolError("MemData that no MemRead waits for")
            way.data = data
            t.wait_mem = False
        self.advance(bank, t, out)
        return self.release(out)

    def unblock(self, op, node, hid):
        if op not in UNBLOCK_OPS:
            return []
        out = []
        bank, t = self.entry(hid)
        if op == "Unblock":
            if not t.wait_unblock or t.need_data or node != t.requester:
                raise ProtocolError("unexpected Unblock")
            t.wait_unblock = False
        elif op == "InvAck":
            if t.invs == 0:
                raise ProtocolError("unexpected InvAck")
            t.invs -= 1
        elif op == "RecallAbsent":
            if t.recall_core != node or t.absent_in:
                raise ProtocolError("unexpected RecallAbsent")
            t.absent_in = True
            if t.evict_in:
                t.recall_core = None
        else:
            if not t.wait_wrack:
                raise ProtocolError("unexpected MemWrAck")
            t.wait_wrack = False
        self.advance(bank, t, out)
        return self.release(out)

    # OUTPUT HOLD

    def release(self, out):
        if not self.request_out_held:
            return out
        kept = [m for m in out if m.network != "req"]
        self.held.extend(m for m in out if m.network == "req")
        return kept

    def hold_request_out(self, held):
        self.request_out_held = held
        if held:
            return []
        out, self.held = self.held, []
        return out

    def open_transactions(self):
        return sum(t is not None for bank in self.subbanks for t in bank.entries)

    def waiting(self):
        return sum(len(bank.wait) for bank in self.subbanks)


# AGENTS

class Core:
    def __init__(self, node):
        self.node = node
        self.lines = {}
        self.pending = {}

    def state(self, line):
        return self.lines.get(line, ("I", None))[0]

    def receive(self, m, system):
        state, data = self.lines.get(m.line, ("I", None))
        if m.op == "Inv":
            if state in ("E", "M"):
                raise ProtocolError("Inv to core %d, which owns the line" % self.node)
            self.lines.pop(m.line, None)
            return [make("unb", "InvAck", self.node, m.line, m.hid)]
        if m.op in ("RecallS", "RecallI"):
            if state in ("E", "M"):
                if m.op == "RecallS":
                    self.lines[m.line] = ("S", data)
                else:
                    del self.lines[m.line]
                return [make("rsp", "RecallData", self.node, m.line, m.hid, data)]
            if state == "S":
                raise ProtocolError("recall to core %d, which holds the line shared" % self.node)
            return [make("unb", "RecallAbsent", self.node, m.line, m.hid)]
        if m.op == "Retry":
            if self.pending.pop(m.line, None) is None:
                raise ProtocolError("Retry without a request")
            return []
        op = self.pending.pop(m.line, None)
        if op is None:
            raise ProtocolError("data without a request")
        expected = {"GetS": ("DataS", "DataE"), "GetM": ("DataM",)}[op]
        if m.op not in expected:
            raise ProtocolError("%s answers %s" % (m.op, op))
        if m.data != system.latest.get(m.line, 0):
            raise ProtocolError("stale data for line %#x at core %d" % (m.line, self.node))
        new_state = {"DataS": "S", "DataE": "E", "DataM": "M"}[m.op]
        self.lines[m.line] = (new_state, m.data)
        if new_state == "M":
            self.write(m.line, system)
        return [make("unb", "Unblock", self.node, m.line, m.hid)]

    def write(self, line, system):
        system.serial += 1
        system.latest[line] = system.serial
        self.lines[line] = ("M", system.serial)

    def evict(self, line):
        state, data = self.lines.pop(line)
        if state == "M":
            return [make("rsp", "PutM", self.node, line, data=data)]
        if state == "E":
            return [make("rsp", "PutE", self.node, line)]
        return []


class Memory:
    def __init__(self):
        self.lines = {}

    def receive(self, m, system):
        if m.op == "MemRead":
            if self.lines.get(m.line, 0) != system.latest.get(m.line, 0):
                raise ProtocolError("memory is stale for line %#x at MemRead" % m.line)
            return [make("rsp", "MemData", MEMORY, m.line, m.hid, self.lines.get(m.line, 0))]
        if m.data != system.latest.get(m.line, 0):
            raise ProtocolError("WbData for line %#x is not the latest write" % m.line)
        self.lines[m.line] = m.data
        return [make("unb", "MemWrAck", MEMORY, m.line, m.hid)]


class System:
    """A slice, cores and memory joined by in-order channels per destination and network."""

    def __init__(self, cores=4, seed=1, **slice_options):
        self.slice = Slice(**slice_options)
        self.cores = [Core(node) for node in range(cores)]
        self.memory = Memory()
        self.latest = {}
        self.serial = 0
        self.random = random.Random(seed)
        self.channels = {}

    def post(self, destination, messages):
        for m in messages:
            self.channels.setdefault((destination, m.network), deque()).append(m)

    def to_slice(self, messages):
        self.post("slice", messages)

    def from_slice(self, messages):
        for m in messages:
            self.post(m.node, [m])

    def deliver(self, key):
        m = self.channels[key].popleft()
        if not self.channels[key]:
            del self.channels[key]
        destination = key[0]
        if destination == "slice":
            if m.network == "req":
                self.from_slice(self.slice.request(m.op, m.node, m.line))
            elif m.network == "rsp":
                self.from_slice(self.slice.response(m.op, m.node, m.line, m.hid, m.data))
            else:
                self.from_slice(self.slice.unblock(m.op, m.node, m.hid))
        elif destination == MEMORY:
            self.to_slice(self.memory.receive(m, self))
        else:
            self.to_slice(self.cores[destination].receive(m, self))

    def step(self, lines, traffic=True):
        choices = list(self.channels)
        if traffic:
            choices += ["core"] * 2
        if not choices:
            return False
        choice = self.random.choice(choices)
        if choice != "core":
            self.deliver(choice)
            return True
        core = self.random.choice(self.cores)
        line = self.random.choice(lines)
        state = core.state(line)
        if line in core.pending:
            return True
        action = self.random.random()
        if state in ("E", "M") and action < 0.3:
            core.write(line, self)
        elif state != "I" and action < 0.6:
            self.to_slice(core.evict(line))
        elif state in ("I", "S"):
            op = "GetS" if state == "I" and action < 0.8 else "GetM"
            core.pending[line] = op
            self.to_slice([make("req", op, core.node, line)])
        return True

    def check(self):
        holders = {}
        for core in self.cores:
            for line, (state, data) in core.lines.items():
                holders.setdefault(line, []).append(state)
                if data != self.latest.get(line, 0):
                    raise ProtocolError("core %d holds a stale copy of line %#x" % (core.node, line))
        for line, states in holders.items():
            owners = sum(s in ("E", "M") for s in states)
            if owners > 1 or (owners == 1 and len(states) > 1):
                raise ProtocolError("line %#x held %s" % (line, states))


# DIRECTED CASES

def parse_fields(words):
    fields = {}
    for word in words:
        key, value = word.split("=")
        fields[key] = int(value, 0)
    return fields


def replay(path):
    """Feed a case file to a slice and compare every output message in order."""
    model = Slice()
    produced = deque()
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split("#")[0].split()
            if not words:
                continue
            where = "%s:%d" % (path, number)
            if words[0] == "out":
                if not produced:
                    raise ProtocolError("%s: wanted %s, got nothing" % (where, " ".join(words[1:])))
                compare(where, produced.popleft(), words[1], words[2], parse_fields(words[3:]))
                continue
            if produced:
                m = produced[0]
                raise ProtocolError("%s: output %s %s to node %d not listed in the case"
                                    % (where, m.network, m.op, m.node))
            if words[0] == "hold":
                produced.extend(model.hold_request_out(words[1] == "on"))
            elif words[0] == "waymask":
                model.way_mask = int(words[1], 0)
            elif words[0] == "in":
                network, op, fields = words[1], words[2], parse_fields(words[3:])
                if network == "req":
                    produced.extend(model.request(op, fields["node"], fields["line"]))
                elif network == "rsp":
                    produced.extend(model.response(op, fields["node"], fields.get("line"),
                                                   fields.get("hid"), fields.get("data")))
                else:
                    produced.extend(model.unblock(op, fields["node"], fields["hid"]))
            else:
                raise ProtocolError("%s: unknown directive %s" % (where, words[0]))
    if produced:
        raise ProtocolError("%s: output %s %s not listed in the case" % (path, produced[0].network, produced[0].op))
    return model


def compare(where, m, network, op, fields):
    actual = {"node": m.node, "line": m.line, "hid": m.hid, "data": m.data}
    if (network, op) != (m.network, m.op) or any(actual[k] != v for k, v in fields.items()):
        shown = " ".join("%s=%#x" % (k, v) for k, v in actual.items() if v is not None)
        raise ProtocolError("%s: wanted %s %s, got %s %s %s" % (where, network, op, m.network, m.op, shown))


# SELF-TEST

def expect(condition, text):
    if not condition:
        raise ProtocolError(text)


def ops(out):
    return [(m.network, m.op, m.node) for m in out]


def run_table_rows():
    line = 0x4000
    other = line + (1 << 14) * 8         # same sub-bank and set, different tag
    hid = subbank_of(line, 0) << 5

    def fresh():
        s = Slice()
        out = s.request("GetS", 1, line)
        expect(ops(out) == [("req", "MemRead", MEMORY)], "miss to I sends MemRead")
        out = s.response("MemData", MEMORY, line, hid, 7)
        expect(ops(out) == [("rsp", "DataE", 1)], "miss answers DataE after MemData")
        s.unblock("Unblock", 1, hid)
        return s

    rows = 0

    # GetS and GetM to V
    s = fresh()
    s.response("PutE", 1, line)
    expect(ops(s.request("GetS", 2, line)) == [("rsp", "DataE", 2)], "GetS on V")
    rows += 1
    s = fresh()
    s.response("PutM", 1, line, data=9)
    out = s.request("GetM", 2, line)
    expect(ops(out) == [("rsp", "DataM", 2)] and out[0].data == 9, "GetM on V")
    rows += 1

    # GetS on O owned by another core, then GetS on S
    s = fresh()
    out = s.request("GetS", 2, line)
    expect(ops(out) == [("req", "RecallS", 1)], "GetS on O recalls the owner")
    out = s.response("RecallData", 1, line, hid, 8)
    expect(ops(out) == [("rsp", "DataS", 2)] and out[0].data == 8, "DataS after RecallData")
    s.unblock("Unblock", 2, hid)
    expect(ops(s.request("GetS", 3, line)) == [("rsp", "DataS", 3)], "GetS on S")
    s.unblock("Unblock", 3, hid)
    rows += 2

    # GetM on S with other sharers, then with no sharer but the requester
    out = s.request("GetM", 2, line)
    expect(ops(out) == [("req", "Inv", 1), ("req", "Inv", 3)], "GetM on S invalidates in core order")
    expect(s.unblock("InvAck", 3, hid) == [], "DataM waits for every InvAck")
    expect(ops(s.unblock("InvAck", 1, hid)) == [("rsp", "DataM", 2)], "DataM after the last InvAck")
    s.unblock("Unblock", 2, hid)
    rows += 1
    s2 = fresh()
    s2.request("GetS", 2, line)
    s2.response("RecallData", 1, line, hid, 8)
    s2.unblock("Unblock", 2, hid)
    s2.request("GetM", 3, line)
    s2.unblock("InvAck", 1, hid)
    s2.unblock("InvAck", 2, hid)
    s2.unblock("Unblock", 3, hid)
    s2.response("PutM", 3, line, data=5)
    expect(ops(s2.request("GetS", 4, line)) == [("rsp", "DataE", 4)], "PutM from the owner leaves V")
    s2.unblock("Unblock", 4, hid)
    rows += 1
    s3 = fresh()
    s3.request("GetS", 2, line)
    s3.response("RecallData", 1, line, hid, 8)
    s3.unblock("Unblock", 2, hid)
    s3.request("GetM", 1, line)
    out = s3.unblock("InvAck", 2, hid)
    expect(ops(out) == [("rsp", "DataM", 1)], "GetM on S after InvAck")
    rows += 1

    # GetM on O owned by another core
    s = fresh()
    out = s.request("GetM", 2, line)
    expect(ops(out) == [("req", "RecallI", 1)], "GetM on O recalls with RecallI")
    out = s.unblock("RecallAbsent", 1, hid)
    expect(out == [], "RecallAbsent alone completes nothing")
    out = s.response("PutM", 1, line, data=6)
    expect(ops(out) == [("rsp", "DataM", 2)] and out[0].data == 6, "PutM completes the recall")
    rows += 1

    # GetS on O owned by the requester, eviction first
    s = fresh()
    out = s.request("GetS", 1, line)
    expect(ops(out) == [("req", "RecallI", 1)], "GetS by the owner recalls itself")
    s.response("PutE", 1, line)
    out = s.unblock("RecallAbsent", 1, hid)
    expect(ops(out) == [("rsp", "DataE", 1)], "owner gets DataE back")
    rows += 1

    # Miss evicting an O victim defers MemRead behind the recall
    s = fresh()
    s.way_mask = 1
    out = s.request("GetS", 2, other)
    expect(ops(out) == [("req", "RecallI", 1)], "O victim recalled first")
    out = s.response("RecallData", 1, line, hid, 3)
    expect(ops(out) == [("rsp", "WbData", MEMORY), ("req", "MemRead", MEMORY)]
           and out[0].data == 3, "WbData and MemRead after the recall")
    out = s.request("GetS", 3, line)
    expect(out == [], "victim stays blocked until MemWrAck")
    s.response("MemData", MEMORY, other, hid, 4)
    s.unblock("Unblock", 2, hid)
    out = s.unblock("MemWrAck", MEMORY, hid)
    expect(("req", "MemRead", MEMORY) in ops(out) or ("req", "RecallI", 2) in ops(out),
           "parked request replays after the victim is done")
    rows += 2

    # Dirty V and S victims
    s = fresh()
    s.response("PutE", 1, line)
    s.way_mask = 1
    out = s.request("GetS", 2, other)
    expect(ops(out) == [("rsp", "WbData", MEMORY), ("req", "MemRead", MEMORY)], "dirty V victim")
    rows += 1
    s = fresh()
    s.request("GetS", 2, line)
    s.response("RecallData", 1, line, hid, 8)
    s.unblock("Unblock", 2, hid)
    s.way_mask = 1
    out = s.request("GetS", 3, other)
    expect(ops(out) == [("req", "Inv", 1), ("req", "Inv", 2), ("rsp", "WbData", MEMORY),
                        ("req", "MemRead", MEMORY)], "S victim")
    rows += 1

    # Eviction dropped, and Retry when the wait buffer is full
    s = fresh()
    s.response("PutM", 5, line, data=1)
    expect(s.find_way(s.bank(line), line).state == DIR_O, "PutM from a non-owner is dropped")
    s.request("GetM", 2, line)
    for core in range(3, 3 + WAIT_SLOTS):
        expect(s.request("GetS", core, line) == [], "blocked request waits")
    out = s.request("GetS", 9, line)
    expect(ops(out) == [("rsp", "Retry", 9)], "Retry when the wait buffer is full")
    rows += 2

    # Unknown opcodes are dropped, unknown HIDs are errors
    expect(s.request("Inv", 1, line) == [], "unknown request opcode dropped")
    try:
        Slice().unblock("Unblock", 1, 0x25)
    except ProtocolError:
        rows += 1
    else:
        raise ProtocolError("Unblock for a closed HID was accepted")
    return rows


def run_address_map():
    generator = random.Random(7)
    for _ in range(2000):
        line = generator.getrandbits(38)
        for hash_select in (0, 1):
            bank = subbank_of(line, hash_select)
            rebuilt = line_of(tag_of(line), set_of(line), bank, hash_select)
            expect(rebuilt == line, "line %#x not rebuilt from tag, set and sub-bank" % line)


def run_random(seed, steps, cores=4):
    system = System(cores=cores, seed=seed, way_mask=0x03, entries=4)
    lines = [0x4000 + (1 << 14) * 8 * k for k in range(3)] + [0x4020]
    for _ in range(steps):
        system.step(lines)
        system.check()
    while system.step(lines, traffic=False) or any(c.pending for c in system.cores):
        if not system.channels:
            break
        system.check()
    expect(not system.channels, "messages left in flight")
    expect(system.slice.open_transactions() == 0, "transactions left open")
    expect(system.slice.waiting() == 0, "requests left parked")
    expect(not any(c.pending for c in system.cores), "requests never answered")
    return system


def selftest():
    rows = run_table_rows()
    run_address_map()
    hits = misses = 0
    for seed in range(20):
        system = run_random(seed, 3000)
        hits += system.slice.hits
        misses += system.slice.misses
    print("table rows %d passed, address map passed, 20 random runs passed (%d hits, %d misses)"
          % (rows, hits, misses))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--replay", nargs="*", default=[])
    args = parser.parse_args()
    failed = 0
    try:
        if args.selftest:
            selftest()
        for path in args.replay:
            replay(path)
            print("%s passed" % path)
    except ProtocolError as error:
        print("FAIL: %s" % error)
        failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
