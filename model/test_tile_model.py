import pathlib
import random

import numpy
import pytest

import gen_tile_vectors
from rxdsp_tile_model import (
    CODE,
    INDEX_TARGET,
    SUBCHANNELS,
    SYMBOLS,
    WIRES,
    RxdspTileModel,
    adapt_symbol_rate,
    comparator_stream,
    pack_adc,
    step_accumulator,
    tap_index,
)

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def clean_block(rng):
    bits = [[rng.choice((-1, 1)) for _ in range(SYMBOLS)] for _ in range(SUBCHANNELS)]
    samples = [[8 * sum(CODE[s][i] * bits[s][k] for s in range(SUBCHANNELS)) for k in range(SYMBOLS)] for i in range(WIRES)]
    word = sum((bits[s][k] > 0) << (4 * s + k) for s in range(SUBCHANNELS) for k in range(SYMBOLS))
    return pack_adc(samples), word


def run_cycles(model, cycles):
    return [model.step(fields) for fields in cycles]


# DATAPATH

def test_clean_channel_decided_after_eight_cycles():
    rng = random.Random(1)
    model = RxdspTileModel()
    sent = []
    received = []
    for t in range(80):
        adc, word = clean_block(rng)
        sent.append(word)
        received.append(model.step({"rst_n": 1 if t >= 16 else 0, "adc_data": adc})["rx_data"])
    assert all(received[t] == sent[t - 8] for t in range(40, 80))


def test_reset_values_read_back():
    model = RxdspTileModel()
    for _ in range(16):
        model.step({"rst_n": 0})
    assert model.acc[0] == 0x0880 and model.acc[1] == 8 * 256 * -1 + 0x80
    assert model.acc[tap_index(0, 1)] == 0x1080
    assert model.acc[INDEX_TARGET] == 0x0480


# ACCUMULATORS

def test_step_limits():
    assert step_accumulator(8191, True) == 8191
    assert step_accumulator(8190, True) == 8191
    assert step_accumulator(-8192, False) == -8192
    assert step_accumulator(-8191, False) == -8192


def test_step_floor():
    assert step_accumulator(2 * 256 + 1, False, 2) == 2 * 256
    assert step_accumulator(2 * 256, False, 2) == 2 * 256
    assert step_accumulator(2 * 256, True, 2) == 2 * 256 + 1
    assert step_accumulator(-32 * 256, False, -32) == -8192


def test_access_timing_and_write_wins():
    model = RxdspTileModel()
    settings = {"cfg_rate": 0, "cfg_freeze": 0, "cfg_floor_target": -32, "cfg_floor_main": -32}
    for _ in range(16):
        model.step(dict(settings, rst_n=0))
    for _ in range(20):
        model.step(dict(settings))
    assert model.update_valid

    # the write meets an update of the same accumulator and wins
    index = INDEX_TARGET + 1
    outputs = [model.step(dict(settings, cfg_valid=1, cfg_write=1, cfg_addr=index, cfg_wdata=9))]
    outputs.append(model.step(dict(settings)))
    assert model.acc[index] == 9 * 256 + 0x80
    outputs.append(model.step(dict(settings, cfg_valid=1, cfg_addr=index)))
    outputs.append(model.step(dict(settings)))
    outputs.append(model.step(dict(settings)))
    assert [o["cfg_ack"] for o in outputs] == [0, 0, 1, 0, 1]
    assert outputs[2]["cfg_rdata"] == 0
    assert abs(outputs[4]["cfg_rdata"] - (9 * 256 + 0x80)) <= 1
    assert outputs[4]["cfg_rdata"] >> 8 == 9


def test_unused_indexes_read_zero():
    model = RxdspTileModel(ffe_taps=2)
    for _ in range(16):
        model.step({"rst_n": 0})
    for index in (tap_index(0, 2), tap_index(2, 3), 0x1F, 0x23, 0x3F):
        model.step({"cfg_valid": 1, "cfg_write": 1, "cfg_addr": index, "cfg_wdata": 0x15})
        model.step({})
        model.step({"cfg_valid": 1, "cfg_addr": index})
        model.step({})
        assert model.step({})["cfg_rdata"] == 0


def test_slots_visit_every_phase_at_every_rate():
    model = RxdspTileModel()
    for _ in range(16):
        model.step({"rst_n": 0})
    for rate in range(4):
        seen = set()
        for _ in range(40 << rate):
            if model.sample_valid:
                seen.add((model.slot - 1) & 3)
            model.step({"cfg_rate": rate, "cfg_freeze": 0x1F})
        assert seen == {0, 1, 2, 3}


# RESET

@pytest.mark.parametrize("taps", [2, 3, 4])
def test_unreset_state_does_not_reach_outputs(taps):
    case = gen_tile_vectors.case_basic(taps)
    first = run_cycles(RxdspTileModel(taps, seed=101), case.cycles)
    second = run_cycles(RxdspTileModel(taps, seed=202), case.cycles)
    start = next(t for t, fields in enumerate(case.cycles) if not fields["rst_n"]) + 1
    assert first[:start] != second[:start]
    assert first[start:] == second[start:]


# VECTORS

def test_vectors_are_current(tmp_path):
    for name, build in gen_tile_vectors.CASES.items():
        build(4).write_files(tmp_path)
        for suffix in ("in", "out"):
            generated = (tmp_path / f"tile_{name}.{suffix}.hex").read_text()
            assert generated == (CASES / f"tile_{name}.{suffix}.hex").read_text(), name


# LONG RUN

def noisy_comparator(updates, seed):
    # Noise and post-cursor ISI are chosen so that about 0.1% of symbols have
    # a comparator sign opposite to their decision.
    rng = numpy.random.default_rng(seed)
    bits = rng.choice((-1, 1), size=(SUBCHANNELS, updates + 4))
    wires = numpy.array(CODE).T @ bits
    level = wires.astype(float)
    level[:, 1:] += 0.4 * wires[:, :-1]
    samples = numpy.clip(numpy.round(8 * level + rng.normal(0.0, 3.3, size=level.shape)), -32, 31)
    weights = [8 * CODE[0][i] for i in range(WIRES)]
    return bits[0], comparator_stream(samples.astype(numpy.int64), weights, [0] * WIRES)


def test_long_run_floors_hold_target_and_main_tap():
    updates = 5_000_000
    bits, comparator = noisy_comparator(updates, 7)
    start_taps = [0x0080, 0x1080, 0x0080]

    held = adapt_symbol_rate(comparator, start_taps, 0x0480, 2, 8, updates)
    sent = bits[1:1 + updates] > 0
    late = slice(updates // 2, updates)
    held_wrong = numpy.count_nonzero(numpy.array(held["decisions"], dtype=bool)[late] != sent[late])
    assert 0.0005 < held["disagree"] / updates < 0.002
    assert held["lowest_target"] >= 2
    assert held["lowest_main"] >= 8
    assert held_wrong < 0.0005 * updates

    # without floors the same symbols pull the level down and the link degrades
    decayed = adapt_symbol_rate(comparator, start_taps, 0x0480, -32, -32, updates)
    decayed_wrong = numpy.count_nonzero(numpy.array(decayed["decisions"], dtype=bool)[late] != sent[late])
    assert decayed["lowest_target"] < 2
    assert decayed["lowest_main"] <= 4
    assert decayed_wrong > 10 * held_wrong
