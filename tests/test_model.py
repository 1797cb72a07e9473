import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import pytest

TESTS = Path(__file__).resolve().parent
ROOT = TESTS.parent
sys.path.insert(0, str(ROOT / "model"))

import engine  # noqa: E402

CASES = sorted((TESTS / "cases").glob("*.json"))
EXPECT_FIELDS = {"wakeups", "writethroughs", "writethrough_count", "words", "registers", "stalled"}


# CASE CHECKS

def wake_key(entry: dict, keys: list) -> tuple:
    converters = {
        "tag": lambda value: engine.number(value, 16),
        "index": lambda value: engine.number(value, 11),
        "value": lambda value: engine.number(value, 64),
        "status": lambda value: engine.named(value, engine.WAKE_STATUS_NAMES, 2),
        "after": lambda value: engine.number(value, 32),
        "epoch": lambda value: engine.number(value, 32),
        "lane": lambda value: engine.number(value, 2),
    }
    return tuple(converters[key](entry[key]) for key in keys)


def compare_wakeups(expected: list, model: engine.Engine) -> list:
    failures = []
    remaining = [vars(wake) for wake in model.wakeups]
    for entry in expected:
        engine.fields(entry, {"tag", "index", "value", "status"}, {"after", "epoch", "lane"})
        keys = sorted(entry)
        want = wake_key(entry, keys)
        match = next((wake for wake in remaining if wake_key(wake, keys) == want), None)
        if match is None:
            failures.append(f"expected wake-up not produced: {entry}")
        else:
            remaining.remove(match)
    failures += [f"unexpected wake-up: {dict(wake, value=hex(wake['value']))}" for wake in remaining]
    return failures


def compare_writethroughs(expected: list, model: engine.Engine) -> list:
    # Only the order of write-throughs to one index is fixed.
    want = defaultdict(list)
    for entry in expected:
        engine.fields(entry, {"index", "value", "status"})
        want[engine.number(entry["index"], 11)].append(
            (engine.number(entry["value"], 64),
             engine.named(entry["status"], engine.WORD_STATUS_NAMES, 2)))
    got = defaultdict(list)
    for word in model.writethroughs:
        got[word.index].append((word.value, word.status))
    return [f"write-throughs of index {index}: expected {want[index]}, model {got[index]}"
            for index in sorted(set(want) | set(got)) if want[index] != got[index]]


def counters_written(steps: list) -> bool:
    for step in steps:
        if "repeat" in step:
            if counters_written(step["steps"]):
                return True
        elif "write" in step and engine.number(step["write"]["address"], 12) not in (
                engine.REG_CLOSE, engine.REG_SPILL_FLAGS):
            return True
    return False


def check_case(case: dict) -> list:
    model, reads = engine.run_case(case)
    expect = engine.fields(case["expect"], set(), EXPECT_FIELDS)
    failures = [f"read of {address:#05x}: expected {want:#x}, model {got:#x}"
                for address, want, got in reads if want != got]

    if "wakeups" in expect:
        failures += compare_wakeups(expect["wakeups"], model)
    if "writethroughs" in expect:
        failures += compare_writethroughs(expect["writethroughs"], model)
    if "writethrough_count" in expect and len(model.writethroughs) != expect["writethrough_count"]:
        failures.append(f"{len(model.writethroughs)} write-throughs, "
                        f"expected {expect['writethrough_count']}")
    for index, value in expect.get("words", {}).items():
        got = model.word(engine.number(index, 11))
        if got != engine.number(value, 64):
            failures.append(f"word {index}: expected {value}, model {got:#x}")
    for address, value in expect.get("registers", {}).items():
        got = model.read(engine.number(address, 12))
        if got != engine.number(value, 32):
            failures.append(f"register {address}: expected {value}, model {got:#x}")
    if "stalled" in expect and len(model.intake) != expect["stalled"]:
        failures.append(f"{len(model.intake)} descriptors stalled, expected {expect['stalled']}")

    # Every wait is answered or asleep while no counter has been cleared.
    if not counters_written(case["steps"]):
        for lane in range(model.lanes):
            signals, waits, wakes, spills, rejects = model.lane[lane].counters
            if waits != wakes + rejects + model.sleeping(lane):
                failures.append(f"lane {lane}: {waits} waits against {wakes} wake-ups, "
                                f"{rejects} rejects and {model.sleeping(lane)} asleep")
    return failures


def test_cases_present():
    assert CASES, "no case files in tests/cases"


@pytest.mark.parametrize("revision", engine.REVISIONS)
def test_revision_has_cases(revision):
    revisions = [json.loads(path.read_text()).get("revision", "base") for path in CASES]
    assert revision in revisions


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case(path):
    case = json.loads(path.read_text())
    failures = check_case(case)
    assert not failures, "\n".join([case["description"]] + failures)


# SERIAL ARITHMETIC

def test_psn_arithmetic():
    assert engine.psn_passed(0xFFFFF0, 0x000005)
    assert not engine.psn_passed(0x000000, 0x800000)
    assert engine.psn_after(0x7FFFFF, 0x000000)
    assert not engine.psn_after(0x800000, 0x000000)
    assert not engine.psn_after(0x000010, 0x000010)
    assert engine.psn_after(0x000002, 0xFFFFFE)


# LANE HASH

@pytest.mark.parametrize("lanes", [4, 2])
def test_hash_is_one_to_one(lanes):
    places = {(engine.lane_of(index, lanes), engine.word_of(index, lanes)) for index in range(2048)}
    assert len(places) == 2048
    assert all(word < 2048 // lanes for _, word in places)


@pytest.mark.parametrize("lanes", [4, 2])
def test_buckets_shared_by_index_pairs(lanes):
    owners = defaultdict(list)
    for index in range(2048):
        owners[(engine.lane_of(index, lanes), engine.default_bucket(index, lanes))].append(index)
    assert len(owners) == 1024
    assert all(len(pair) == 2 and pair[0] ^ pair[1] == 0x401 for pair in owners.values())


# LAYOUTS

def test_message_layouts():
    descriptor = engine.Descriptor(connection=0x1A5, psn=0xABCDEF, index=0x5A5, op=1,
                                   operand=0xFEDCBA9876543210)
    assert engine.Descriptor.from_bits(descriptor.bits()) == descriptor
    assert (descriptor.bits() >> 45) & 0b111 == 0
    assert descriptor.bits() >> 48 == 0xFEDCBA9876543210

    request = engine.WaitRequest(index=0x7FF, condition=5, tag=0xBEEF, value=0x0123456789ABCDEF)
    assert engine.WaitRequest.from_bits(request.bits()) == request

    wake = engine.WakeUp(tag=0xBEEF, index=0x7FF, value=0x0123456789ABCDEF,
                         status=engine.WAKE_MET, lane=0, after=0, epoch=0)
    assert wake.data == 0x0123456789ABCDEF_07FF_BEEF
    word = engine.WriteThrough(index=0x7FF, value=0x0123456789ABCDEF,
                               status=engine.WORD_ADD, lane=0, number=1, epoch=0)
    assert word.data == 0x0123456789ABCDEF_07FF


def package_constants() -> dict:
    text = (ROOT / "rtl" / "swe_pkg.sv").read_text()
    constants = {}
    pattern = r"localparam\s+(?:int|logic(?:\s*\[[^\]]*\])?)\s+(\w+)\s*=\s*([^;]+);"
    for name, value in re.findall(pattern, text):
        value = value.strip().replace("_", "")
        literal = re.fullmatch(r"\d+'([bdh])([0-9a-fA-F]+)", value)
        if literal:
            constants[name] = int(literal.group(2), {"b": 2, "d": 10, "h": 16}[literal.group(1)])
        elif value.isdigit():
            constants[name] = int(value)
    return constants


def test_package_agrees():
    package = package_constants()
    shared = [name for name in package if hasattr(engine, name)]
    assert len(shared) > 30
    for name in shared:
        assert getattr(engine, name) == package[name], name
    for name, code in engine.CONDITIONS.items():
        assert package[f"COND_{name}"] == code
    for position, name in enumerate(engine.COUNTER_NAMES):
        assert package[f"CNT_{name.upper()}"] == position


# REVISIONS

def test_revision_choice():
    assert engine.Engine().revision == "base"
    assert engine.Engine(revision="eco1").flush_psn == "apply"
    with pytest.raises(ValueError):
        engine.Engine(revision="eco3")
    with pytest.raises(ValueError):
        engine.Engine(revision="eco1", flush_psn="compare")
    with pytest.raises(ValueError):
        engine.Engine(flush_psn="load")
    with pytest.raises(ValueError):
        engine.run_case({"description": "", "revision": "eco3", "steps": [], "expect": {}})


def mixed_traffic(model: engine.Engine, reserved: int) -> list:
    model.ack(3, 0x000100, reserved=reserved)
    for position, index in enumerate((20, 21, 22, 23, 20)):
        model.signal(engine.Descriptor(3, 0x000101 + position, index, position & 1, position + 1))
    model.signal(engine.Descriptor(4, 0x000010, 40, engine.OP_SET, 0x9))
    model.wait(engine.WaitRequest(index=20, condition=0, tag=1, value=0x5))
    model.ack(3, 0x000102, reserved=reserved)
    model.ack(3, 0x000050, reserved=reserved)
    model.ack(4, 0x000020, credit=False, reserved=reserved)
    model.ack(3, 0x000104, reserved=reserved)
    registers = [engine.REG_DROPPED_ACKS, engine.REG_FREE_SLOTS, engine.REG_SPILL_FLAGS,
                 engine.REG_FLUSH_STATUS] + list(range(engine.REG_LANE_BASE, engine.REG_LANE_BASE + 32))
    return [engine.describe(model), [model.read(address) for address in registers]]


@pytest.mark.parametrize("revision", ["base", "eco2"])
def test_reserved_bit_ignored(revision):
    plain = mixed_traffic(engine.Engine(revision=revision), 0)
    marked = mixed_traffic(engine.Engine(revision=revision), 1)
    assert plain == marked
    assert len(plain[0]["writethroughs"]) == 4


def test_reserved_bit_flushes_in_eco1():
    plain = mixed_traffic(engine.Engine(revision="eco1"), 0)
    marked = mixed_traffic(engine.Engine(revision="eco1"), 1)
    assert plain != marked


def test_flush_order():
    model = engine.Engine(revision="eco1")
    accepted = []
    for position in range(40):
        index = (position * 37) % 2048
        psn = 0x000200 + position // 3
        model.signal(engine.Descriptor(8, psn, index, position & 1, position + 1))
        accepted.append(index)
    model.signal(engine.Descriptor(9, 0x000010, 5, engine.OP_SET, 0x1))

    model.ack(8, 0x000100, reserved=1)
    assert [word.index for word in model.writethroughs] == accepted
    assert {word.status for word in model.writethroughs} == {engine.WORD_ERROR}
    assert all(word.value == 0 for word in model.writethroughs)
    assert model.read(engine.REG_FREE_SLOTS) == engine.SLOTS - 2 - 1
    for lane in range(model.lanes):
        numbers = [word.number for word in model.writethroughs if word.lane == lane]
        assert numbers == list(range(1, len(numbers) + 1))

    model.ack(8, 0x000300)
    model.ack(8, 0x000300, reserved=1)
    assert len(model.writethroughs) == len(accepted)
    assert len(model.lists[9]) == 1

