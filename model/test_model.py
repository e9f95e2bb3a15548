import os
import random
import re
import sys
import traceback

import ldpc_model as model

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEADER = os.path.join(REPO, "rtl", "ldpc_code.vh")

# VALUES FROM THE SPECIFICATION
PLAN_EXP = [255, 199, 155, 120, 94, 73, 57, 44, 35, 27, 21, 16, 13, 10, 8, 6,
            5, 4, 3, 2, 2, 1, 1, 1, 1] + [0] * 39
PLAN_MT = [0, 2, 4, 5, 7, 9, 10, 12, 13, 14, 16, 17, 18, 19, 20, 21]
PLAN_ALPHA = [1, 2, 4, 8, 3, 6, 12, 11, 5, 10, 7, 14, 15, 13, 9]


def test_no_four_cycle():
    cycles = model.four_cycles()
    assert not cycles, "checks sharing two symbols: %s" % cycles[:4]
    degrees = set(model.column_degrees())
    assert degrees == {2}, "symbol degrees %s" % sorted(degrees)
    for c1, c2 in ((0, 1), (2, 3), (4, 5)):
        r1, r2 = [r for r in range(3) if c1 in model.ROWCOLS[r]]
        shift = model.S[r1][c1] - model.S[r1][c2] + model.S[r2][c2] - model.S[r2][c1]
        assert shift % 60 != 0, "column pair %d,%d closes a 4-cycle" % (c1, c2)


def test_parity_solvable():
    rank, inverse = model.gf_inverse_matrix(model.parity_matrix())
    assert rank == 180 and inverse is not None, "parity part rank %d" % rank


def test_encoder_syndrome():
    rng = random.Random(11)
    for _ in range(20):
        info = model.random_info(rng)
        symbols = model.encode(info)
        assert not any(model.syndrome(symbols)), "codeword with nonzero syndrome"
        assert [symbols[model.info_symbol(n)] for n in range(180)] == info, "information not in place"
    assert model.encode([0] * 180) == [0] * 360


def test_tables():
    assert model.exp_table() == PLAN_EXP, "EXP %s" % model.exp_table()[:26]
    assert model.mt_table() == PLAN_MT, "MT %s" % model.mt_table()
    assert model.EXP == PLAN_EXP and model.MT == PLAN_MT, "tables in use differ from the formulas"
    assert [model.gf_pow(power) for power in range(15)] == PLAN_ALPHA, "alpha powers"
    for a in range(1, 16):
        assert model.gf_mul(a, model.gf_inv(a)) == 1, "inverse of %d" % a


def test_wht_definition():
    rng = random.Random(12)
    for _ in range(50):
        x = [rng.randrange(-300, 300) for _ in range(16)]
        direct = [sum(x[b] * (-1) ** bin(k & b).count("1") for b in range(16)) for k in range(16)]
        assert model.wht(x) == direct, "fast transform differs from the sum"


def test_norm_one():
    rng = random.Random(13)
    for _ in range(2000):
        x = [rng.randrange(64, 128)] + [rng.randrange(-128, 128) for _ in range(15)]
        assert model.product(model.ONE, x) == x, "N(ONE (.) X) != X for %s" % x
        assert model.product(x, model.ONE) == x


def random_message(rng):
    msg = [rng.choice((rng.randrange(64), rng.randrange(25))) for _ in range(16)]
    msg[rng.randrange(16)] = 0
    low = min(msg)
    return [value - low for value in msg]


def test_design_review_dr1():
    uniform = [0] * 16
    for value in range(16):
        certain = [63] * 16
        certain[value] = 0
        for coefs in ((1, 1, 1, 1), (3, 7, 12, 9), (15, 2, 8, 5)):
            out = model.cn_update([uniform, uniform, uniform, certain], list(coefs))
            assert out[3] == uniform, "slot 3 got %s back for value %d" % (out[3], value)

    # extrinsic outputs
    rng = random.Random(16)
    for _ in range(200):
        msgs = [random_message(rng) for _ in range(4)]
        coefs = [rng.randrange(1, 16) for _ in range(4)]
        out = model.cn_update(msgs, coefs)
        slot = rng.randrange(4)
        msgs[slot] = random_message(rng)
        again = model.cn_update(msgs, coefs)
        assert again[slot] == out[slot], "slot %d output depends on its own message" % slot


def test_noiseless_decode():
    rng = random.Random(14)
    for _ in range(3):
        info = model.random_info(rng)
        llr = model.awgn_frame(rng, info, float("inf"))
        bits, converged, iterations = model.decode(llr, 10)
        assert bits == model.info_bits_from_symbols(info), "wrong information"
        assert converged and iterations == 0, "converged %s after %d" % (converged, iterations)


def test_limit_and_packing():
    # CONTROL[3:0] = 0 selects the maximum of 10 (revision 2; 1 in revision 1 and before), 11 to 15 clamp to 10
    assert [model.clamp_limit(limit) for limit in range(16)] == [10] + list(range(1, 11)) + [10] * 5
    rng = random.Random(15)
    llr = [rng.randrange(-32, 32) for _ in range(1440)]
    beats = model.pack_input(llr)
    assert len(beats) == 180 and max(beats) < 1 << 48
    assert model.unpack_input(beats) == llr, "input beats do not round-trip"
    assert beats[0] & 63 == llr[0] & 63 and (beats[179] >> 42) == llr[1439] & 63
    bits = rng.getrandbits(720)
    out = model.pack_output(bits)
    assert sum(word << (48 * t) for t, word in enumerate(out)) == bits
    msg = [rng.randrange(64) for _ in range(16)]
    assert model.unpack_msg(model.pack_msg(msg)) == msg
    assert (model.pack_msg(msg) >> 6) & 63 == msg[1]
    pp = [rng.randrange(-128, 128) for _ in range(16)]
    assert model.unpack_pp(model.pack_pp(pp)) == pp


def parse_literal(text):
    text = text.strip()
    if text.startswith("{"):
        value = 0
        for part in text.strip("{}").split(","):
            part_value, width = parse_literal(part)
            value = (value << width) | part_value
        return value, None
    match = re.fullmatch(r"(\d+)'([hdbo])([0-9a-fA-F_]+)", text)
    if not match:
        raise ValueError("cannot parse literal %r" % text)
    base = {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(2)]
    return int(match.group(3).replace("_", ""), base), int(match.group(1))


def test_code_header(path=HEADER):
    with open(path) as handle:
        text = handle.read()
    params = {}
    for name, value in re.findall(r"localparam\s*\[[^\]]*\]\s*(\w+)\s*=\s*([^;]+);", text):
        params[name] = parse_literal(value)[0]
    for r in range(3):
        cols = params["ROW_COLS_%d" % r]
        shifts = params["ROW_SHIFTS_%d" % r]
        exponents = params["ROW_EXPONENTS_%d" % r]
        for slot in range(4):
            c = model.ROWCOLS[r][slot]
            assert (cols >> (4 * slot)) & 15 == c, "ROW_COLS_%d slot %d" % (r, slot)
            assert (shifts >> (6 * slot)) & 63 == model.S[r][c], "ROW_SHIFTS_%d slot %d" % (r, slot)
            assert (exponents >> (4 * slot)) & 15 == model.E[r][c], "ROW_EXPONENTS_%d slot %d" % (r, slot)


def test_limit_zero_decode():
    # A noise frame never converges, so a limit of 0 runs the full 10 iterations, bit for bit as a limit of 10.
    llr = model.noise_frame(random.Random(16))
    at_zero = model.decode_frame(llr, 0)
    at_ten = model.decode_frame(llr, 10)
    assert not at_zero["converged"] and at_zero["iterations"] == 10, \
        "limit 0: converged %s after %d" % (at_zero["converged"], at_zero["iterations"])
    assert at_zero["info_bits"] == at_ten["info_bits"] and at_zero["banks"] == at_ten["banks"], "limit 0 differs from 10"


TESTS = [test_no_four_cycle, test_parity_solvable, test_encoder_syndrome, test_tables,
         test_wht_definition, test_norm_one, test_design_review_dr1, test_noiseless_decode,
         test_limit_and_packing, test_limit_zero_decode, test_code_header]


def run(tests):
    passed = failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % test.__name__)
            print(traceback.format_exc(limit=2).rstrip())
        else:
            passed += 1
            print("PASS %s" % test.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return failed


if __name__ == "__main__":
    sys.exit(1 if run(TESTS) else 0)
