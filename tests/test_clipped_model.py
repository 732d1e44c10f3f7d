import importlib.util
import os
import random

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
POSITIONS = 4608


def load_module(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# The model with CAUSE[6] LLR_CLIPPED, as the register description gives it.
@pytest.fixture(scope="module")
def model():
    return load_module(os.path.join(ROOT, "model", "nnd_model.py"), "nnd_model_clipped")


def bias_set(model, b2):
    weights = model.WeightSet()
    weights.b2 = b2
    return weights


# Hidden channels 0 and 1 carry A and -A at twice their value, so y = 2A - 1
# from one rail to the other.
def sample_set(model):
    weights = model.WeightSet()
    weights.w1[0][0][3] = 2
    weights.w1[1][0][3] = -2
    weights.w2[0][1] = 1
    weights.w2[1][1] = -1
    weights.b2 = -1
    return weights


def random_pass(seed):
    generator = random.Random(seed)
    return [[generator.randint(-32, 31) for _ in range(POSITIONS)] for _ in range(3)]


# BOUNDING OF SINGLE VALUES
# A value that equals a bound is not bounded, one beyond it is.

@pytest.mark.parametrize("difference, limit, expected", [
    (31, 0, False),
    (32, 0, True),
    (-32, 0, False),
    (-33, 0, True),
    (62, 0, True),
    (-63, 0, True),
    (0, 0, False),
    (31, 31, False),
    (-31, 31, False),
    (-32, 31, True),
    (32, 31, True),
    (5, 5, False),
    (-5, 5, False),
    (6, 5, True),
    (-6, 5, True),
    (0, 1, False),
    (1, 1, False),
    (-1, 1, False),
    (2, 1, True),
    (-2, 1, True),
])
def test_is_bounded(model, difference, limit, expected):
    assert model.is_bounded(difference, limit) is expected


@pytest.mark.parametrize("limit", range(1, 32))
def test_bounded_outside_limit(model, limit):
    for difference in range(-63, 63):
        assert model.is_bounded(difference, limit) == (abs(difference) > limit)


@pytest.mark.parametrize("limit", [-1, 32])
def test_limit_outside_field_refused(model, limit):
    with pytest.raises(ValueError):
        model.is_bounded(0, limit)


# FLAG OF A PASS
# y is saturated by its own rounding, so a first-iteration pass without a
# limit is never bounded, even at -32 and 31.

@pytest.mark.parametrize("b2, limit, llr, clipped", [
    (40, 0, 31, False),
    (-40, 0, -32, False),
    (-40, 31, -31, True),
    (31, 31, 31, False),
    (-31, 31, -31, False),
    (6, 5, 5, True),
    (5, 5, 5, False),
    (-6, 5, -5, True),
    (0, 1, 0, False),
])
def test_first_iteration_pass(model, b2, limit, llr, clipped):
    zeros = [0] * POSITIONS
    values, flag = model.detect_clipped(zeros, zeros, zeros, bias_set(model, b2), 3, first=True, limit=limit)
    assert values == [llr] * POSITIONS
    assert flag is clipped


# y - E beyond the rails is bounded under LIMIT 0, at the rails it is not.
@pytest.mark.parametrize("b2, extrinsic, limit, llr, clipped", [
    (-10, 25, 0, -32, True),
    (-1, 31, 0, -32, False),
    (0, 31, 0, -31, False),
    (0, 31, 31, -31, False),
    (0, 31, 30, -30, True),
    (10, -21, 0, 31, False),
    (10, -22, 0, 31, True),
    (10, -30, 5, 5, True),
])
def test_pass_with_extrinsic(model, b2, extrinsic, limit, llr, clipped):
    zeros = [0] * POSITIONS
    values, flag = model.detect_clipped(zeros, zeros, [extrinsic] * POSITIONS, bias_set(model, b2), 3,
                                          limit=limit)
    assert values == [llr] * POSITIONS
    assert flag is clipped


# A pass whose only bounded LLRs are its first four, or its last one.
@pytest.mark.parametrize("positions", [[0, 1, 2, 3], [POSITIONS - 1]])
def test_flag_from_single_positions(model, positions):
    samples_a = [(n % 5) - 2 for n in range(POSITIONS)]
    for n in positions:
        samples_a[n] = 10
    zeros = [0] * POSITIONS
    trace = model.detect_trace(samples_a, zeros, zeros, sample_set(model), 3, first=True, limit=5)
    assert [n for n in range(POSITIONS) if trace["bounded"][n]] == positions
    assert trace["clipped"]
    assert all(trace["llr"][n] == 5 for n in positions)
    assert -5 in trace["llr"]
    quiet = model.detect_trace(samples_a, zeros, zeros, sample_set(model), 3, first=True, limit=0)
    assert not quiet["clipped"]


@pytest.mark.parametrize("limit", [0, 1, 5, 31])
def test_flag_follows_the_cut(model, limit):
    samples_a, samples_b, extrinsic = random_pass(limit + 100)
    trace = model.detect_trace(samples_a, samples_b, extrinsic, sample_set(model), 3, limit=limit)
    high = limit if limit else 31
    low = -limit if limit else -32
    for n in range(POSITIONS):
        difference = trace["difference"][n]
        if trace["bounded"][n]:
            assert trace["llr"][n] == (high if difference > high else low)
        else:
            assert trace["llr"][n] == difference
    assert trace["clipped"] == any(trace["bounded"])
    assert trace["clipped"]


# The flag leaves every LLR as the output stage gives it: detect and
# detect_clipped agree, and each LLR is y - E saturated and bounded.
@pytest.mark.parametrize("limit", [0, 7, 31])
def test_llrs_unchanged(model, limit):
    samples_a, samples_b, extrinsic = random_pass(limit)
    for first in (False, True):
        trace = model.detect_trace(samples_a, samples_b, extrinsic, sample_set(model), 3, first=first,
                                     limit=limit)
        values, _ = model.detect_clipped(samples_a, samples_b, extrinsic, sample_set(model), 3, first=first,
                                           limit=limit)
        assert values == trace["llr"]
        assert values == [model.bound(model.sat6(d), limit) for d in trace["difference"]]
        assert model.detect(samples_a, samples_b, extrinsic, sample_set(model), 3, first=first,
                              limit=limit) == values
