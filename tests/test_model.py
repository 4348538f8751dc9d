import copy
import json
import os
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import rpe_model  # noqa: E402

CASES = pathlib.Path(os.environ.get("RPE_MODEL_CASES", ROOT / "tests" / "cases" / "model"))
CASE_FILES = sorted(CASES.glob("*.json"))


def load(path):
    with open(path) as handle:
        return json.load(handle)


def test_cases_present():
    assert CASE_FILES, f"no stimulus cases in {CASES}"


@pytest.mark.parametrize("path", CASE_FILES, ids=[p.stem for p in CASE_FILES])
def test_case(path):
    stimulus = load(path)
    expect = stimulus["expect"]
    if "error" in expect:
        with pytest.raises(rpe_model.ModelError, match=expect["error"]):
            rpe_model.run(stimulus)
        return
    result = rpe_model.run(stimulus)
    assert rpe_model.compare(result, expect) == []


# CHECKER SELF-TEST
def test_wrong_memory_byte_is_caught():
    stimulus = load(ROOT / "tests" / "cases" / "model" / "shared_line.json")
    expect = copy.deepcopy(stimulus["expect"])
    start, text = next(iter(expect["memory"].items()))
    expect["memory"][start] = "ff" + text[2:]
    differences = rpe_model.compare(rpe_model.run(stimulus), expect)
    assert len(differences) == 1 and "memory" in differences[0]


def test_wrong_semaphore_status_is_caught():
    stimulus = load(ROOT / "tests" / "cases" / "model" / "errors_bresp.json")
    expect = copy.deepcopy(stimulus["expect"])
    for entry in expect["semaphores"]:
        entry["status"] = 0
    assert rpe_model.compare(rpe_model.run(stimulus), expect)


# FIELD AND FORMAT RULES
def test_bid_fields_are_swapped():
    engine = rpe_model.Engine()
    engine.stray_response(bid=(2 << 6) | 9)
    assert engine.semaphores == {(8 * ((9 << 2) | 2), 2, rpe_model.STATUS_EVENT): 1}


def test_spill_past_line_limit_never_wraps_to_line_zero():
    engine = rpe_model.Engine()
    engine.descriptors[1] = rpe_model.descriptor_word(length=(1 << 22) - 1, first=0, key=0)
    engine.pages = [7] * rpe_model.PAGE_ENTRIES
    engine.beat(message=4, region=1, offset=0x0FFFFFC8, packet=0, end=True, last=True,
                data=bytearray(range(64)), byte_en=(1 << 64) - 1)
    result = engine.result()
    assert result.memory == {}
    assert result.semaphores == {(32, 1, rpe_model.STATUS_ERROR): 1}


def test_descriptor_word_layout():
    word = rpe_model.descriptor_word(length=0x123456 & 0x3FFFFF, first=0xABC, key=0x2D)
    assert rpe_model.descriptor_fields(word) == {
        "length": 0x123456, "first": 0xABC, "key": 0x2D, "valid": True,
    }
    assert word >> 41 == 0


def test_command_line_check(capsys):
    path = ROOT / "tests" / "cases" / "model" / "out_of_order_unaligned.json"
    assert rpe_model.main(["--check", str(path)]) == 0
    assert "PASS" in capsys.readouterr().out
