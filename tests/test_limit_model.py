import importlib.util
import os
import random

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def load_module(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.fixture(scope="module")
def detector():
    return load_module(os.path.join(ROOT, "model", "nnd_model.py"), "nnd_model")


def bias_set(model, b2):
    weights = model.WeightSet()
    weights.b2 = b2
    return weights


# Hidden channels 0 and 1 carry A and -A at twice their value, so y follows A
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
    return [[generator.randint(-32, 31) for _ in range(4608)] for _ in range(3)]


# LIMIT ON SINGLE VALUES

@pytest.mark.parametrize("value, limit, expected", [
    (-32, 0, -32),
    (31, 0, 31),
    (0, 0, 0),
    (-32, 31, -31),
    (31, 31, 31),
    (-31, 31, -31),
    (7, 5, 5),
    (-7, 5, -5),
    (6, 5, 5),
    (-6, 5, -5),
    (5, 5, 5),
    (-5, 5, -5),
    (4, 5, 4),
    (-4, 5, -4),
    (-32, 1, -1),
    (31, 1, 1),
    (2, 1, 1),
    (-2, 1, -1),
    (0, 1, 0),
])
def test_bound(detector, value, limit, expected):
    assert detector.bound(value, limit) == expected


@pytest.mark.parametrize("limit", range(1, 32))
def test_bound_on_both_sides(detector, limit):
    results = {value: detector.bound(value, limit) for value in range(-32, 32)}
    assert results[limit] == limit
    assert results[-limit] == -limit
    assert results[31] == limit
    assert results[-32] == -limit
    assert all(results[value] == value for value in range(-limit, limit + 1))
    assert all(results[value] == limit for value in range(limit, 32))
    assert all(results[value] == -limit for value in range(-32, -limit + 1))


def test_no_limit_keeps_every_value(detector):
    assert [detector.bound(value, 0) for value in range(-32, 32)] == list(range(-32, 32))


@pytest.mark.parametrize("limit", [-1, 32, 63])
def test_limit_outside_field_refused(detector, limit):
    with pytest.raises(ValueError):
        detector.bound(0, limit)


# LIMIT IN A PASS

@pytest.mark.parametrize("b2, limit, expected", [
    (-40, 0, -32),
    (-40, 31, -31),
    (-40, 5, -5),
    (-40, 1, -1),
    (40, 0, 31),
    (40, 31, 31),
    (40, 5, 5),
    (3, 5, 3),
    (-5, 5, -5),
])
def test_first_iteration_pass(detector, b2, limit, expected):
    zeros = [0] * 4608
    llr = detector.detect(zeros, zeros, zeros, bias_set(detector, b2), 3, first=True, limit=limit)
    assert llr == [expected] * 4608


# y - E below -32 saturates to -32, which only the limit can raise.
@pytest.mark.parametrize("b2, extrinsic, limit, expected", [
    (-10, 25, 0, -32),
    (-10, 25, 31, -31),
    (10, -30, 31, 31),
    (10, -30, 5, 5),
    (0, 31, 31, -31),
    (0, 31, 0, -31),
])
def test_pass_with_extrinsic(detector, b2, extrinsic, limit, expected):
    zeros = [0] * 4608
    llr = detector.detect(zeros, zeros, [extrinsic] * 4608, bias_set(detector, b2), 3, limit=limit)
    assert llr == [expected] * 4608


@pytest.mark.parametrize("limit", [1, 5, 31])
def test_pass_bounds_every_position(detector, limit):
    samples_a, samples_b, extrinsic = random_pass(limit)
    trace = detector.detect_trace(samples_a, samples_b, extrinsic, sample_set(detector), 3, limit=limit)
    assert min(trace["plain"]) == -32 and max(trace["plain"]) == 31
    assert trace["llr"] == [min(limit, max(-limit, value)) for value in trace["plain"]]


def test_no_limit_is_plain_saturation(detector):
    samples_a, samples_b, extrinsic = random_pass(0)
    for first in (False, True):
        expected = detector.detect(samples_a, samples_b, extrinsic, sample_set(detector), 3, first=first)
        assert -32 in expected
        assert detector.detect(samples_a, samples_b, extrinsic, sample_set(detector), 3, first=first,
                               limit=0) == expected
