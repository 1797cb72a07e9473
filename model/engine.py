import argparse
import json
import sys
from collections import deque
from dataclasses import dataclass, field
from typing import Callable

# SIZES
CONNECTIONS = 512
SLOTS = 1024
PSN_BITS = 24
INDEX_BITS = 11
WAYS = 4
OVERFLOW_ENTRIES = 8
INIT_CYCLES = 256

PSN_MASK = (1 << PSN_BITS) - 1
PSN_HALF = 1 << (PSN_BITS - 1)
VALUE_MASK = (1 << 64) - 1
COUNTER_MASK = (1 << 32) - 1

# FIELD POSITIONS
DESC_CONN_LSB = 0
DESC_PSN_LSB = 9
DESC_INDEX_LSB = 33
DESC_OP_BIT = 44
DESC_OPERAND_LSB = 48
WAIT_INDEX_LSB = 0
WAIT_COND_LSB = 11
WAIT_TAG_LSB = 16
WAIT_VALUE_LSB = 32
WAKE_TAG_LSB = 0
WAKE_INDEX_LSB = 16
WAKE_VALUE_LSB = 32
WORD_INDEX_LSB = 0
WORD_VALUE_LSB = 16

# CODES
OP_SET = 0
OP_ADD = 1
CONDITIONS = {"EQ": 0, "NE": 1, "GT": 2, "GE": 3, "LT": 4, "LE": 5}
WAKE_MET = 0
WAKE_REJECTED = 1
WAKE_INVALID = 2
WAKE_STATUS_NAMES = {"met": WAKE_MET, "rejected": WAKE_REJECTED, "invalid": WAKE_INVALID}
WORD_SET = 0
WORD_ADD = 1
WORD_ERROR = 2
WORD_STATUS_NAMES = {"set": WORD_SET, "add": WORD_ADD, "error": WORD_ERROR}

# REGISTERS
REG_ID = 0x000
REG_STATUS = 0x001
REG_CLOSE = 0x002
REG_CLOSE_STATUS = 0x003
REG_DROPPED_ACKS = 0x004
REG_FREE_SLOTS = 0x005
REG_LANE_BASE = 0x010
REG_SPILL_FLAGS = 0x030
REG_FLUSH_STATUS = 0x031
ENGINE_ID = 0x5357_0100

COUNTER_NAMES = ("signals", "waits", "wakes", "spills", "rejects")
STATUS_INIT_DONE = 1 << 0
STATUS_FENCE_IDLE = 1 << 1
STATUS_CROSSBAR_IDLE = 1 << 2
STATUS_LANES_IDLE = 1 << 3
STATUS_ARBITER_IDLE = 1 << 4
CLOSE_REFUSED = 1 << 0

# REVISIONS
REVISIONS = ("base", "eco1", "eco2")
FLUSH_PSN_RULES = ("apply", "load")     # as any other ack, or as a first ack


# SERIAL ARITHMETIC

def psn_distance(later: int, earlier: int) -> int:
    return (later - earlier) & PSN_MASK


def psn_after(later: int, earlier: int) -> bool:
    return 1 <= psn_distance(later, earlier) <= PSN_HALF - 1


def psn_passed(psn: int, acked: int) -> bool:
    return psn_distance(acked, psn) < PSN_HALF


# LANE HASH

def lane_of(index: int, lanes: int = 4) -> int:
    if lanes == 4:
        lane = 0
        for shift in range(0, INDEX_BITS, 2):
            lane ^= (index >> shift) & 0b11
        return lane
    if lanes == 2:
        return bin(index & 0x7FF).count("1") & 1
    raise ValueError(f"LANES must be 4 or 2, not {lanes}")


def word_of(index: int, lanes: int = 4) -> int:
    return index >> 2 if lanes == 4 else index >> 1


def default_bucket(index: int, lanes: int = 4) -> int:
    return (index >> 2) & 0xFF if lanes == 4 else (index >> 1) & 0x1FF


def condition_met(condition: int, word: int, value: int) -> bool:
    if condition == 0:
        return word == value
    if condition == 1:
        return word != value
    if condition == 2:
        return word > value
    if condition == 3:
        return word >= value
    if condition == 4:
        return word < value
    if condition == 5:
        return word <= value
    raise ValueError(f"condition {condition} has no test")


# MESSAGES

@dataclass(frozen=True)
class Descriptor:
    connection: int
    psn: int
    index: int
    op: int
    operand: int

    def bits(self) -> int:
        return (self.connection << DESC_CONN_LSB
                | self.psn << DESC_PSN_LSB
                | self.index << DESC_INDEX_LSB
                | self.op << DESC_OP_BIT
                | self.operand << DESC_OPERAND_LSB)

    @classmethod
    def from_bits(cls, bits: int) -> "Descriptor":
        return cls(connection=(bits >> DESC_CONN_LSB) & 0x1FF,
                   psn=(bits >> DESC_PSN_LSB) & PSN_MASK,
                   index=(bits >> DESC_INDEX_LSB) & 0x7FF,
                   op=(bits >> DESC_OP_BIT) & 1,
                   operand=(bits >> DESC_OPERAND_LSB) & VALUE_MASK)


@dataclass(frozen=True)
class WaitRequest:
    index: int
    condition: int
    tag: int
    value: int

    def bits(self) -> int:
        return (self.index << WAIT_INDEX_LSB
                | self.condition << WAIT_COND_LSB
                | self.tag << WAIT_TAG_LSB
                | self.value << WAIT_VALUE_LSB)

    @classmethod
    def from_bits(cls, bits: int) -> "WaitRequest":
        return cls(index=(bits >> WAIT_INDEX_LSB) & 0x7FF,
                   condition=(bits >> WAIT_COND_LSB) & 0b111,
                   tag=(bits >> WAIT_TAG_LSB) & 0xFFFF,
                   value=(bits >> WAIT_VALUE_LSB) & VALUE_MASK)


@dataclass(frozen=True)
class WakeUp:
    tag: int
    index: int
    value: int
    status: int
    lane: int
    after: int      # write-throughs of its lane, since the last core reset, that go first
    epoch: int      # core resets before it

    @property
    def data(self) -> int:
        return self.tag << WAKE_TAG_LSB | self.index << WAKE_INDEX_LSB | self.value << WAKE_VALUE_LSB


@dataclass(frozen=True)
class WriteThrough:
    index: int
    value: int
    status: int
    lane: int
    number: int     # position among its lane's write-throughs since the last core reset
    epoch: int

    @property
    def data(self) -> int:
        return self.index << WORD_INDEX_LSB | self.value << WORD_VALUE_LSB


@dataclass
class Lane:
    words: dict = field(default_factory=dict)
    buckets: dict = field(default_factory=dict)
    overflow: list = field(default_factory=list)
    counters: list = field(default_factory=lambda: [0] * len(COUNTER_NAMES))
    writethroughs: int = 0
    spill_flag: bool = False

    def count(self, name: str) -> None:
        position = COUNTER_NAMES.index(name)
        self.counters[position] = (self.counters[position] + 1) & COUNTER_MASK


# ENGINE

class Engine:
    def __init__(self, lanes: int = 4, bucket_of: Callable[[int], int] | None = None,
                 revision: str = "base", flush_psn: str = "apply"):
        if lanes not in (2, 4):
            raise ValueError(f"LANES must be 4 or 2, not {lanes}")
        if revision not in REVISIONS:
            raise ValueError(f"revision must be one of {REVISIONS}, not {revision!r}")
        if flush_psn not in FLUSH_PSN_RULES:
            raise ValueError(f"flush PSN rule must be one of {FLUSH_PSN_RULES}, not {flush_psn!r}")
        if flush_psn != "apply" and revision != "eco1":
            raise ValueError("a flush PSN rule needs the ack flush revision")
        self.lanes = lanes
        self.revision = revision
        self.flush_psn = flush_psn
        self.bucket_of = bucket_of or (lambda index: default_bucket(index, lanes))
        self.wakeups: list[WakeUp] = []
        self.writethroughs: list[WriteThrough] = []
        self.epoch = 0
        self._clear_core()

    def _clear_core(self) -> None:
        self.ack_seen = [False] * CONNECTIONS
        self.acked = [0] * CONNECTIONS
        self.lists: list[deque] = [deque() for _ in range(CONNECTIONS)]
        self.in_use = [False] * CONNECTIONS
        self.intake: deque[Descriptor] = deque()
        self.lane = [Lane() for _ in range(self.lanes)]
        self.dropped_acks = 0
        self.close_status = 0

    # FENCE

    def free_slots(self) -> int:
        pending = sum(len(entries) for entries in self.lists)
        return SLOTS - pending - sum(self.in_use)

    def ack(self, connection: int, psn: int, credit: bool = True, reserved: int = 0) -> None:
        if not credit:
            self.dropped_acks = (self.dropped_acks + 1) & COUNTER_MASK
            return
        psn &= PSN_MASK
        if reserved and self.revision == "eco1":
            self._flush(connection, psn)
            return
        self._update_acked(connection, psn)
        self._walk(connection)
        self._take_intake()

    def _update_acked(self, connection: int, psn: int) -> None:
        if not self.ack_seen[connection]:
            self.ack_seen[connection] = True
            self.acked[connection] = psn
        elif psn_after(psn, self.acked[connection]):
            self.acked[connection] = psn

    def signal(self, descriptor: Descriptor) -> None:
        self.intake.append(descriptor)
        self._take_intake()

    def _take_intake(self) -> None:
        # Descriptors leave the intake in arrival order, so one that finds no
        # slot holds back every later one.
        while self.intake:
            descriptor = self.intake[0]
            connection = descriptor.connection
            needed = 1 if self.in_use[connection] else 2
            if self.free_slots() < needed:
                return
            self.intake.popleft()
            self.in_use[connection] = True
            self.lists[connection].append(descriptor)
            self._walk(connection)

    def _walk(self, connection: int) -> None:
        entries = self.lists[connection]
        if not self.ack_seen[connection]:
            return
        while entries and psn_passed(entries[0].psn, self.acked[connection]):
            self._apply(entries.popleft())

    # ACK FLUSH

    def _flush_psn(self, connection: int, psn: int) -> None:
        # Two rules for the flush ack's PSN are kept here because the choice
        # may still change. "load" takes the PSN without comparison, as the
        # connection's first ack does.
        if self.flush_psn == "load":
            self.ack_seen[connection] = True
            self.acked[connection] = psn
        else:
            self._update_acked(connection, psn)

    def _flush(self, connection: int, psn: int) -> None:
        self._flush_psn(connection, psn)

        entries = self.lists[connection]
        while entries:
            self._apply(entries.popleft(), flushed=True)

        self._take_intake()

    def close(self, connection: int) -> None:
        if self.lists[connection]:
            self.close_status = CLOSE_REFUSED
            return
        self.ack_seen[connection] = False
        self.in_use[connection] = False
        self.close_status = 0
        self._take_intake()

    # LANES

    def _apply(self, descriptor: Descriptor, flushed: bool = False) -> None:
        index = descriptor.index
        lane_number = lane_of(index, self.lanes)
        lane = self.lane[lane_number]
        old = lane.words.get(index, 0)
        if flushed:
            value = old     # an add of zero, for a set as well
        elif descriptor.op == OP_SET:
            value = descriptor.operand & VALUE_MASK
        else:
            value = (old + descriptor.operand) & VALUE_MASK
        lane.words[index] = value
        lane.count("signals")

        lane.writethroughs += 1
        if flushed:
            status = WORD_ERROR
        else:
            status = WORD_SET if descriptor.op == OP_SET else WORD_ADD
        self.writethroughs.append(WriteThrough(index, value, status, lane_number,
                                               lane.writethroughs, self.epoch))

        bucket = lane.buckets.setdefault(self.bucket_of(index), [None] * WAYS)
        for way, waiter in enumerate(bucket):
            if waiter and waiter.index == index and condition_met(waiter.condition, value, waiter.value):
                bucket[way] = None
                self._wake(lane_number, waiter, value, WAKE_MET)

        for waiter in list(lane.overflow):
            if waiter.index == index and condition_met(waiter.condition, value, waiter.value):
                lane.overflow.remove(waiter)
                self._wake(lane_number, waiter, value, WAKE_MET)

    def _wake(self, lane_number: int, request: WaitRequest, value: int, status: int) -> None:
        lane = self.lane[lane_number]
        if status == WAKE_MET:
            lane.count("wakes")
        else:
            lane.count("rejects")
        self.wakeups.append(WakeUp(request.tag, request.index, value, status, lane_number,
                                   lane.writethroughs, self.epoch))

    def wait(self, request: WaitRequest) -> None:
        lane_number = lane_of(request.index, self.lanes)
        lane = self.lane[lane_number]
        lane.count("waits")
        word = lane.words.get(request.index, 0)

        if request.condition not in CONDITIONS.values():
            self._wake(lane_number, request, word, WAKE_INVALID)
            return
        if condition_met(request.condition, word, request.value):
            self._wake(lane_number, request, word, WAKE_MET)
            return

        bucket = lane.buckets.setdefault(self.bucket_of(request.index), [None] * WAYS)
        if None in bucket:
            bucket[bucket.index(None)] = request
        elif len(lane.overflow) < OVERFLOW_ENTRIES:
            lane.overflow.append(request)
            lane.count("spills")
            lane.spill_flag = True
        else:
            self._wake(lane_number, request, word, WAKE_REJECTED)

    def sleeping(self, lane_number: int) -> int:
        lane = self.lane[lane_number]
        in_buckets = sum(1 for bucket in lane.buckets.values() for waiter in bucket if waiter)
        return in_buckets + len(lane.overflow)

    def word(self, index: int) -> int:
        return self.lane[lane_of(index, self.lanes)].words.get(index, 0)

    # REGISTERS

    def read(self, address: int) -> int:
        address &= 0xFFF
        if address == REG_ID:
            return ENGINE_ID
        if address == REG_STATUS:
            status = STATUS_INIT_DONE | STATUS_CROSSBAR_IDLE | STATUS_LANES_IDLE | STATUS_ARBITER_IDLE
            if not self.intake:
                status |= STATUS_FENCE_IDLE
            return status
        if address == REG_CLOSE_STATUS:
            return self.close_status
        if address == REG_DROPPED_ACKS:
            return self.dropped_acks
        if address == REG_FREE_SLOTS:
            return self.free_slots()
        if address == REG_SPILL_FLAGS:
            return self.spill_flags() if self.revision == "eco2" else 0
        if address == REG_FLUSH_STATUS:
            # A flush runs to its end inside one ack call, so no read can
            # find one in progress and the register always reads zero here.
            return 0
        lane_number, counter = divmod(address - REG_LANE_BASE, 8)
        if 0 <= lane_number < self.lanes and counter < len(COUNTER_NAMES):
            return self.lane[lane_number].counters[counter]
        return 0

    def write(self, address: int, data: int) -> None:
        address &= 0xFFF
        if address == REG_CLOSE:
            self.close(data & 0x1FF)
        elif address == REG_DROPPED_ACKS:
            self.dropped_acks = 0
        elif address == REG_SPILL_FLAGS:
            if self.revision == "eco2":
                for lane_number, lane in enumerate(self.lane):
                    if data >> lane_number & 1:
                        lane.spill_flag = False
        else:
            lane_number, counter = divmod(address - REG_LANE_BASE, 8)
            if 0 <= lane_number < self.lanes and counter < len(COUNTER_NAMES):
                self.lane[lane_number].counters[counter] = 0

    def spill_flags(self) -> int:
        return sum(1 << lane_number for lane_number, lane in enumerate(self.lane) if lane.spill_flag)

    # RESETS

    def core_reset(self) -> None:
        """Lose all core state, descriptors still in the intake included."""
        self._clear_core()
        self.epoch += 1

    def cfg_reset(self) -> None:
        """The register port reset alone changes no register and no traffic."""


# CASE FILES

def number(value, bits: int) -> int:
    if isinstance(value, str):
        value = int(value, 0)
    if isinstance(value, bool) or not isinstance(value, int) or not 0 <= value < 1 << bits:
        raise ValueError(f"{value!r} is not a {bits}-bit number")
    return value


def named(value, names: dict, bits: int) -> int:
    if isinstance(value, str) and value.lower() in names:
        return names[value.lower()]
    return number(value, bits)


def fields(body: dict, required: set, optional: set = frozenset()) -> dict:
    unknown = set(body) - required - optional
    missing = required - set(body)
    if unknown or missing:
        raise ValueError(f"{body}: unknown fields {sorted(unknown)}, missing {sorted(missing)}")
    return body


def run_steps(engine: Engine, steps: list, reads: list) -> None:
    conditions = {name.lower(): code for name, code in CONDITIONS.items()}
    for step in steps:
        if "repeat" in step:
            fields(step, {"repeat", "steps"})
            for _ in range(number(step["repeat"], 32)):
                run_steps(engine, step["steps"], reads)
            continue
        if len(step) != 1:
            raise ValueError(f"step {step} must hold one action")
        action, body = next(iter(step.items()))

        if action == "ack":
            fields(body, {"connection", "psn"}, {"credit", "reserved"})
            engine.ack(number(body["connection"], 9), number(body["psn"], PSN_BITS),
                       body.get("credit", True), number(body.get("reserved", 0), 1))
        elif action == "signal":
            fields(body, {"connection", "psn", "index", "op", "operand"})
            engine.signal(Descriptor(number(body["connection"], 9), number(body["psn"], PSN_BITS),
                                     number(body["index"], INDEX_BITS),
                                     named(body["op"], {"set": OP_SET, "add": OP_ADD}, 1),
                                     number(body["operand"], 64)))
        elif action == "wait":
            fields(body, {"index", "condition", "tag", "value"})
            engine.wait(WaitRequest(number(body["index"], INDEX_BITS),
                                    named(body["condition"], conditions, 3),
                                    number(body["tag"], 16), number(body["value"], 64)))
        elif action == "write":
            fields(body, {"address", "data"})
            engine.write(number(body["address"], 12), number(body["data"], 32))
        elif action == "read":
            fields(body, {"address", "expect"})
            address = number(body["address"], 12)
            reads.append((address, number(body["expect"], 32), engine.read(address)))
        elif action == "core_reset":
            fields(body, set())
            engine.core_reset()
        elif action == "cfg_reset":
            fields(body, set())
            engine.cfg_reset()
        elif action == "east":
            # Ready levels at the east ports steer the testbench and change no outcome.
            fields(body, set(), {"wake_ready", "word_ready"})
        else:
            raise ValueError(f"unknown action {action!r}")


def run_case(case: dict) -> tuple[Engine, list]:
    fields(case, {"description", "steps", "expect"}, {"lanes", "fix", "revision", "flush_psn"})
    engine = Engine(lanes=case.get("lanes", 4), revision=case.get("revision", "base"),
                    flush_psn=case.get("flush_psn", "apply"))
    reads: list = []
    run_steps(engine, case["steps"], reads)
    return engine, reads


def describe(engine: Engine) -> dict:
    return {
        "wakeups": [{"tag": wake.tag, "index": wake.index, "value": hex(wake.value),
                     "status": wake.status, "lane": wake.lane, "after": wake.after,
                     "epoch": wake.epoch} for wake in engine.wakeups],
        "writethroughs": [{"index": word.index, "value": hex(word.value), "status": word.status,
                           "lane": word.lane, "number": word.number, "epoch": word.epoch}
                          for word in engine.writethroughs],
        "stalled": len(engine.intake),
    }


def main() -> int:
    parser = argparse.ArgumentParser(description="Predict the outputs of a case file.")
    parser.add_argument("case")
    arguments = parser.parse_args()
    with open(arguments.case) as handle:
        engine, reads = run_case(json.load(handle))
    result = describe(engine)
    result["reads"] = [{"address": hex(address), "expect": expected, "model": value}
                       for address, expected, value in reads]
    json.dump(result, sys.stdout, indent=1)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
