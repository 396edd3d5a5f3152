import random

import dpd_model as model


def led_response(code):
    drive = code / 4096
    return round(4096 * drive / (1 + (drive / 0.95) ** 4) ** 0.25)


def capture(delay, seed):
    rng = random.Random(seed)
    codes = [model.usat(round(rng.gauss(1640, 540)), 12) for _ in range(model.CAPTURE_LENGTH + delay)]
    x = codes[delay:delay + model.CAPTURE_LENGTH]
    y = [led_response(code) for code in codes[:model.CAPTURE_LENGTH]]
    return x, y


# ROUNDING AND SATURATION

def test_rhu_ties_round_up():
    assert model.rhu(3, 1) == 2
    assert model.rhu(-3, 1) == -1
    assert model.rhu(-1, 1) == 0
    assert model.rhu(-5, 2) == -1
    assert model.rhu(-6, 2) == -1
    assert model.rhu(0x7F, 8) == 0
    assert model.rhu(0x80, 8) == 1
    assert model.rhu(-7, 0) == -7


def test_sat_limits():
    assert model.sat(131071, 18) == 131071
    assert model.sat(131072, 18) == 131071
    assert model.sat(-131072, 18) == -131072
    assert model.sat(-131073, 18) == -131072
    assert model.usat(-1, 12) == 0
    assert model.usat(4095, 12) == 4095
    assert model.usat(4096, 12) == 4095


# TRANSMIT

def test_identity_table_equals_bypass():
    rng = random.Random(7)
    samples = [-32768, 32767, -1, 0, 255, 256] + [rng.randrange(-32768, 32768) for _ in range(2000)]
    config = {"gain": 0x4800, "bias": 0x0400, "clip_lo": -0x7000, "clip_hi": 0x7F00}
    tables = model.identity_tables()
    bypass = model.transmit(samples, config, tables, 0, True)
    for page in (0, 1):
        assert model.transmit(samples, config, tables, page, False) == bypass

    # a unit linear coefficient tabulates the identity
    _, words = model.tabulate([4096] + [0] * 8)
    assert words == tables[0][:256] + [0] * 512


# SOLVER

def test_divider_worked_example():
    # 2**26 / 1000 = 67108.864, floored 67108, so r = 67109 >> 1
    assert model.reciprocal(1000) == (33554, 10)
    assert model.reciprocal(512) == (65536, 10)
    assert model.reciprocal(1) == (65536, 1)
    assert model.reciprocal(131071) == (32768, 17)

    # W = 500 over D = 1000 gives 0.5 in Q5.12
    r, beta = model.reciprocal(1000)
    assert model.narrow(500 * r, beta + 3) == 2048


def test_pivot_error_without_load():
    x, _ = capture(10, 3)
    y = [0] * model.CAPTURE_LENGTH
    assert model.update(x, y, 0)["error"] == 1
    loaded = model.update(x, y, 0x40)
    assert loaded["error"] == 0
    assert loaded["a"] == [0] * 9


# ALIGN

def test_delay_recovery():
    for delay, seed in ((2, 11), (37, 12), (65, 13)):
        x, y = capture(delay, seed)
        assert model.align(x, y)[1] == delay
