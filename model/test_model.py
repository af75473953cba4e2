import functools

import numpy
import pytest

import generate_cases
import tusk_eq_model as model

Q17 = float(1 << 17)
TAP_ONE = float(1 << 13)
FACTORS = range(3, 8)
CHANNEL_SEEDS = range(1000, 1004)

# largest tap difference in tap units (Q3.13 tap / 2^13) over 4 channel windows, 16 pairs per k:
#   cascaded sections  0.046  0.023  0.015  0.011  0.008   (k = 3 .. 7)
#   joint regressor    0.382  0.207  0.184  0.144  0.105
CASCADE_TOLERANCE = {3: 0.10, 4: 0.04, 5: 0.025, 6: 0.02, 7: 0.015}
JOINT_DIFFERENCE = {3: 0.60, 4: 0.30, 5: 0.25, 6: 0.20, 7: 0.15}

FEEDFORWARD_TAP = model.DECISION_DELAY
PAIR1_CROSSTALK_TAP = model.SECTIONS[2][0] + model.DECISION_DELAY


def section_sequences(window, pair):
    inputs = [numpy.array([model.lattice_input(window, pair, first, n) for n in range(model.SYMBOLS)]) / Q17
              for first, _, _, _ in model.SECTIONS]
    desired = numpy.array([model.desired(window, pair, n) for n in range(model.SYMBOLS)]) / Q17
    return inputs, desired


def delay_line(sequence, count):
    regressor = numpy.zeros((len(sequence), count))
    for delay in range(count):
        regressor[delay:, delay] = sequence[:len(sequence) - delay]
    return regressor


def cascaded_least_squares(window, pair, k):
    """Double-precision sections, each solved at every symbol, chained through a-posteriori errors."""
    forgetting = 1.0 - 2.0 ** -k
    regularization = 2.0 ** (k - 10)
    inputs, desired = section_sequences(window, pair)
    taps = []
    for (_, count, _, _), sequence in zip(model.SECTIONS, inputs):
        regressor = delay_line(sequence, count)
        correlation = regularization * numpy.eye(count)
        cross = numpy.zeros(count)
        error = numpy.zeros(model.SYMBOLS)
        for n in range(model.SYMBOLS):
            correlation = forgetting * correlation + numpy.outer(regressor[n], regressor[n])
            cross = forgetting * cross + regressor[n] * desired[n]
            weights = numpy.linalg.solve(correlation, cross)
            error[n] = desired[n] - weights @ regressor[n]
        taps.extend(weights)
        desired = error
    return numpy.array(taps)


def joint_least_squares(window, pair, k, regularized=True):
    """Exponentially weighted batch solution of all 32 taps together."""
    forgetting = 1.0 - 2.0 ** -k
    regularization = 2.0 ** (k - 10) * forgetting ** model.SYMBOLS if regularized else 0.0
    inputs, desired = section_sequences(window, pair)
    regressor = numpy.hstack([delay_line(sequence, count)
                              for (_, count, _, _), sequence in zip(model.SECTIONS, inputs)])
    weighted = regressor * (forgetting ** numpy.arange(model.SYMBOLS - 1, -1, -1))[:, None]
    correlation = weighted.T @ regressor + regularization * numpy.eye(model.TAPS)
    return numpy.linalg.solve(correlation, weighted.T @ desired)


def model_taps(window, pair, k):
    weights = model.step_up(model.solve_pair(window, pair, k))
    return numpy.array([model.tap_value(weight) for weight in weights]) / TAP_ONE


@functools.lru_cache(maxsize=None)
def channel_differences(k):
    cascade = []
    joint = []
    for seed in CHANNEL_SEEDS:
        window = generate_cases.synthetic_window(seed)
        for pair in range(model.PAIRS):
            taps = model_taps(window, pair, k)
            cascade.append(numpy.abs(taps - cascaded_least_squares(window, pair, k)).max())
            joint.append(numpy.abs(taps - joint_least_squares(window, pair, k)).max())
    return max(cascade), max(joint)


def crosstalk_window(seed, coupling):
    """Pair p receives 128 (r_p + coupling t_(p+1)), sent through the capture port fields."""
    generator = numpy.random.RandomState(seed)
    far_end = generator.randint(-2, 3, size=(model.SYMBOLS, model.PAIRS))
    local = generator.randint(-2, 3, size=(model.SYMBOLS, model.PAIRS))
    received = numpy.rint(128 * (far_end + coupling * numpy.roll(local, -1, axis=1))).astype(int)
    window = {"sample": received.tolist(), "symbol": local.tolist(), "decision": far_end.tolist()}
    return model.window_from_stream(generate_cases.capture_stream(window))


# against least squares

@pytest.mark.parametrize("k", FACTORS)
def test_cascaded_sections_within_tolerance(k):
    difference, _ = channel_differences(k)
    assert difference <= CASCADE_TOLERANCE[k]


@pytest.mark.parametrize("k", FACTORS)
def test_joint_regressor_difference_recorded(k):
    _, difference = channel_differences(k)
    assert difference <= JOINT_DIFFERENCE[k]


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="no joint least-squares solution: the sections are solved one after another, "
                          "so feed-forward and crosstalk taps shrink by the other sequence's share")
def test_joint_solution_of_crosstalk_mixture():
    # x = d + 0.5 c
    window = crosstalk_window(7, 0.5)
    joint = joint_least_squares(window, 0, 7)
    assert numpy.abs(model_taps(window, 0, 7) - joint).max() <= 0.05


def test_joint_reference_of_crosstalk_mixture():
    # x = d + 0.5 c: the joint solution is 0.25 and -0.25 in tap units, exact section
    # solutions would give 0.2 and -0.2
    joint = joint_least_squares(crosstalk_window(7, 0.5), 0, 7, regularized=False)
    expected = numpy.zeros(model.TAPS)
    expected[FEEDFORWARD_TAP] = 0.25
    expected[PAIR1_CROSSTALK_TAP] = -0.25
    assert numpy.abs(joint - expected).max() <= 1e-9


# decisions and transmit symbols from separate fields

@pytest.mark.parametrize("seed", range(4))
def test_feedforward_tap_from_decisions(seed):
    # x0 = r0 + 0.25 t1 at 128 per symbol level: the feed-forward tap is 0.25
    taps = model_taps(crosstalk_window(seed, 0.25), 0, 7)
    assert taps[FEEDFORWARD_TAP] == pytest.approx(0.25, abs=0.04)


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="sections are chained through a-posteriori ladder errors, which the sample "
                          "section's conversion factor scales down, so the crosstalk tap comes out at "
                          "a fifth to a half of its value")
@pytest.mark.parametrize("seed", range(4))
def test_crosstalk_tap_from_transmit_symbols(seed):
    taps = model_taps(crosstalk_window(seed, 0.25), 0, 7)
    assert taps[PAIR1_CROSSTALK_TAP] == pytest.approx(-0.125, abs=0.03)


# arithmetic units

def test_reciprocal():
    assert model.reciprocal(0) == (model.MANTISSA_MAX, 22)
    assert model.reciprocal(1) == (model.MANTISSA_MAX, 22)
    assert model.reciprocal(model.ENERGY_START) == (model.MANTISSA_MAX, 10)
    assert model.reciprocal(model.GAMMA_MAX << 5) == (65536, 1)
    assert model.reciprocal(model.ENERGY_MAX) == (65536, -1)
    assert model.reciprocal(3 << 21) == (87381, 0)

    # 1/v with v in Q2.22 is mantissa * 2^(exponent - 17), truncated
    values = [2, 3, 5, 255, 256, 4097, 65535, 1 << 20, (1 << 23) + 1, model.ENERGY_MAX - 1]
    for value in values:
        mantissa, exponent = model.reciprocal(value)
        assert 1 << 16 <= mantissa <= model.MANTISSA_MAX
        if mantissa < model.MANTISSA_MAX:
            assert mantissa * value << exponent + 1 <= 1 << 40 < (mantissa + 1) * value << exponent + 1


def test_product_rounding():
    assert model.product(1, 1, 1) == 1
    assert model.product(-1, 1, 1) == 0
    assert model.product(3, 1, 1) == 2
    assert model.product(-3, 1, 1) == -1
    assert model.product(5, 1, 2) == 1
    assert model.product(-5, 1, 2) == -1
    assert model.product(-6, 1, 2) == -1
    assert model.product(3, 5, 0) == 15
    assert model.product(3, -5, -2) == -60


def test_product_saturation():
    low, high = -(1 << 17), (1 << 17) - 1
    assert model.product(low, low, 17) == high
    assert model.product(high, low, 16) == low
    assert model.product(high, high, 8, wide=True) == (1 << 24) - 1
    assert model.product(high, low, 8, wide=True) == -(1 << 24)
    assert model.product(high, high, 17, wide=True) == model.multiply(high, high, 17)

    for operands in ((1 << 17, 1, 0), (1, low - 1, 0), (1, 1, 26), (1, 1, -9)):
        with pytest.raises(AssertionError):
            model.product(*operands)


def test_decay():
    assert model.decay(4096, 3) == 3584
    assert model.decay(4096, 7) == 4064
    assert model.decay(0, 5) == 0
    assert model.decay(-100, 3) == -87

    # positive values below 2^k hold, negative ones reach zero because the shift floors
    assert model.decay(7, 3) == 7
    assert model.decay(-1, 3) == 0


def test_tap_value():
    assert model.tap_value(1) == 0
    assert model.tap_value(2) == 1
    assert model.tap_value(6) == 2
    assert model.tap_value(-2) == 0
    assert model.tap_value(-3) == -1
    assert model.tap_value((1 << 17) - 1) == (1 << 15) - 1
    assert model.tap_value(-(1 << 17)) == -(1 << 15)

    weights = [-4, 4] + [0] * (model.TAPS - 2)
    assert model.tap_words(weights)[:2] == [0x0001FFFF, 0]


@pytest.mark.parametrize("k", (3, 7))
def test_zero_window(k):
    counter = {"multiply": 0, "divide": 0}
    result = model.solve_window(generate_cases.zero_window(), k, counter=counter)
    assert all(coefficient == (0, 0, 0) for pair in result["coefficients"] for coefficient in pair)
    assert result["taps"] == [[0] * model.TAPS] * model.PAIRS
    assert result["words"] == [[0] * model.TAP_WORDS] * model.PAIRS

    updates = model.PAIRS * model.STAGES * model.SYMBOLS
    assert counter == {"multiply": 15 * updates, "divide": 3 * updates}
