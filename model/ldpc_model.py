import math

# GF(16)
POLY = 0x13
GF_EXP = [0] * 30
GF_LOG = [0] * 16

_value = 1
for _power in range(15):
    GF_EXP[_power] = _value
    GF_EXP[_power + 15] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x10:
        _value ^= POLY


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("GF(16) inverse of 0")
    return GF_EXP[(15 - GF_LOG[a]) % 15]


def gf_pow(power):
    return GF_EXP[power % 15]


MUL = [[gf_mul(a, b) for b in range(16)] for a in range(16)]

# CODE TABLES
Z = 60
ROWCOLS = ((0, 1, 4, 5), (0, 1, 2, 3), (2, 3, 4, 5))
S = ((20, 29, None, None, 37, 59),
     (29, 23, 19, 15, None, None),
     (None, None, 50, 11, 44, 49))
E = ((3, 1, None, None, 9, 4),
     (8, 7, 14, 5, None, None),
     (None, None, 11, 7, 4, 9))
INFO_BLOCKS = (0, 2, 4)
PARITY_BLOCKS = (1, 3, 5)
SYMBOLS = 360
CHECKS = 180
INFO_SYMBOLS = 180
CODE_BITS = 1440
BEATS_IN = 180
BEATS_OUT = 15
MAX_ITERATIONS = 10


def coefficient(r, slot, j):
    c = ROWCOLS[r][slot]
    return gf_pow(E[r][c] + j)


def symbol_of(r, slot, j):
    c = ROWCOLS[r][slot]
    return Z * c + (j + S[r][c]) % Z


def edge_address(r, slot, j):
    return 64 * slot + j


def info_symbol(n):
    return Z * INFO_BLOCKS[n // Z] + n % Z


def parity_symbol(m):
    return Z * PARITY_BLOCKS[m // Z] + m % Z


def symbol_edges(v):
    """Both edges of symbol v as (r, slot, j), edge A in bank l, edge B in bank (l+1) mod 3 of lane l."""
    c, k = divmod(v, Z)
    lane = c // 2
    edges = []
    for r in (lane, (lane + 1) % 3):
        slot = ROWCOLS[r].index(c)
        edges.append((r, slot, (k - S[r][c]) % Z))
    return edges


def check_list():
    """Every check (r, j) in order r*60+j, as a list of four (symbol, coefficient) pairs by slot."""
    return [[(symbol_of(r, slot, j), coefficient(r, slot, j)) for slot in range(4)]
            for r in range(3) for j in range(Z)]


CHECK_LIST = check_list()
SYMBOL_EDGES = [symbol_edges(v) for v in range(SYMBOLS)]

# GRAPH CHECKS


def four_cycles(checks=None):
    """Pairs of checks that share two or more symbols."""
    if checks is None:
        checks = CHECK_LIST
    checks_of = [[] for _ in range(SYMBOLS)]
    for index, check in enumerate(checks):
        for v, _ in check:
            checks_of[v].append(index)
    shared = {}
    for owners in checks_of:
        for first in range(len(owners)):
            for second in range(first + 1, len(owners)):
                pair = (owners[first], owners[second])
                shared[pair] = shared.get(pair, 0) + 1
    return sorted(pair for pair, count in shared.items() if count >= 2)


def column_degrees(checks=None):
    if checks is None:
        checks = CHECK_LIST
    degree = [0] * SYMBOLS
    for check in checks:
        for v, _ in check:
            degree[v] += 1
    return degree


def parity_matrix(checks=None):
    """H restricted to the parity symbols, as 180 dense rows."""
    if checks is None:
        checks = CHECK_LIST
    column_of = {parity_symbol(m): m for m in range(INFO_SYMBOLS)}
    rows = []
    for check in checks:
        row = [0] * INFO_SYMBOLS
        for v, h in check:
            if v in column_of:
                row[column_of[v]] ^= h
        rows.append(row)
    return rows


def gf_inverse_matrix(rows):
    """Gauss-Jordan inverse over GF(16); returns (rank, inverse or None)."""
    size = len(rows)
    work = [dict((col, value) for col, value in enumerate(row) if value) for row in rows]
    for index in range(size):
        work[index][size + index] = 1
    rank = 0
    for col in range(size):
        pivot = None
        for index in range(rank, size):
            if work[index].get(col):
                pivot = index
                break
        if pivot is None:
            continue
        work[rank], work[pivot] = work[pivot], work[rank]
        scale = gf_inv(work[rank][col])
        pivot_row = {key: MUL[scale][value] for key, value in work[rank].items()}
        work[rank] = pivot_row
        for index in range(size):
            factor = work[index].get(col) if index != rank else 0
            if factor:
                target = work[index]
                for key, value in pivot_row.items():
                    updated = target.get(key, 0) ^ MUL[factor][value]
                    if updated:
                        target[key] = updated
                    else:
                        target.pop(key, None)
        rank += 1
    if rank < size:
        return rank, None
    inverse = []
    for index in range(size):
        row = [0] * size
        for key, value in work[index].items():
            if key >= size:
                row[key - size] = value
        inverse.append(row)
    return rank, inverse


_PARITY_INVERSE = None


def parity_inverse():
    global _PARITY_INVERSE
    if _PARITY_INVERSE is None:
        rank, inverse = gf_inverse_matrix(parity_matrix())
        if inverse is None:
            raise ValueError("parity part has rank %d, not 180" % rank)
        _PARITY_INVERSE = inverse
    return _PARITY_INVERSE


# ENCODER


def syndrome(symbols):
    result = []
    for check in CHECK_LIST:
        total = 0
        for v, h in check:
            total ^= MUL[h][symbols[v]]
        result.append(total)
    return result


def encode(info):
    if len(info) != INFO_SYMBOLS:
        raise ValueError("encode needs 180 information symbols")
    symbols = [0] * SYMBOLS
    for n, value in enumerate(info):
        symbols[info_symbol(n)] = value & 15
    partial = syndrome(symbols)
    inverse = parity_inverse()
    for m in range(INFO_SYMBOLS):
        total = 0
        row = inverse[m]
        for index in range(CHECKS):
            if row[index] and partial[index]:
                total ^= MUL[row[index]][partial[index]]
        symbols[parity_symbol(m)] = total
    return symbols


def code_bits(symbols):
    return [(symbols[bit >> 2] >> (bit & 3)) & 1 for bit in range(CODE_BITS)]


# TABLES


def exp_table():
    return [int(math.floor(255.0 * math.exp(-level / 4.0) + 0.5)) for level in range(64)]


def mt_table():
    return [int(math.floor(32.0 * math.log(1.0 + m / 16.0) + 0.5)) for m in range(16)]


EXP = exp_table()
MT = mt_table()
ONE = [64] * 16
ZERO_MESSAGE = [0] * 16


def log_value(x):
    e = x.bit_length() - 1
    m = ((x << 4) >> e) & 15
    return 22 * e + MT[m]


# CHECK NODE
# A product can leave the 8-bit range after the shift (two certain messages
# give -128 * -128 >> 7 = 128), so N saturates every entry to -128..127.


def norm(x):
    if x[0] <= 0:
        raise ValueError("N() needs a positive entry 0, got %d" % x[0])
    shift = max(0, x[0].bit_length() - 7)
    return [max(-128, min(127, value >> shift)) for value in x]


def wht(x):
    y = list(x)
    half = 1
    while half < 16:
        for base in range(0, 16, 2 * half):
            for index in range(base, base + half):
                a = y[index]
                b = y[index + half]
                y[index] = a + b
                y[index + half] = a - b
        half *= 2
    return y


def cn_transform(msg, h):
    permuted = [0] * 16
    row = MUL[h]
    for a in range(16):
        permuted[row[a]] = EXP[msg[a]]
    return norm(wht(permuted))


def product(x, y):
    return norm([a * b for a, b in zip(x, y)])


def cn_output(R, h):
    # A floor of 1, not 0, keeps a rounding error of the 8-bit products from becoming a certain veto.
    r = [value if value > 1 else 1 for value in wht(R)]
    row = MUL[h]
    q = [r[row[a]] for a in range(16)]
    top = log_value(max(q))
    return [min(63, (top - log_value(value) + 4) >> 3) for value in q]


def cn_detail(msgs, coefs):
    """All intermediate vectors of one check: T, F (F[0] = ONE), B (B[3] = ONE), R and the output messages."""
    T = [cn_transform(msgs[i], coefs[i]) for i in range(4)]
    F = [ONE, T[0], product(T[0], T[1])]
    F.append(product(F[2], T[2]))
    B = [None, None, None, ONE]
    R = [None] * 4
    backward = ONE
    for i in (3, 2, 1, 0):
        B[i] = backward
        R[i] = product(F[i], backward)
        if i > 0:
            backward = product(backward, T[i])
    out = [cn_output(R[i], coefs[i]) for i in range(4)]
    return {"T": T, "F": F, "B": B, "R": R, "out": out}


def cn_update(msgs, coefs):
    return cn_detail(msgs, coefs)["out"]


# VARIABLE NODE


def channel_cost(llr4):
    cost = []
    for a in range(16):
        total = 0
        for b in range(4):
            lam = llr4[b]
            if (a >> b) & 1:
                total += lam if lam > 0 else 0
            else:
                total += -lam if lam < 0 else 0
        cost.append(total)
    return cost


def _normalize(values):
    low = min(values)
    return [min(63, value - low) for value in values]


def vn_update(llr4, mA=None, mB=None):
    cost = channel_cost(llr4)
    if mA is None:
        mA = ZERO_MESSAGE
    if mB is None:
        mB = ZERO_MESSAGE
    out_a = _normalize([c + m for c, m in zip(cost, mB)])
    out_b = _normalize([c + m for c, m in zip(cost, mA)])
    post = [c + a + b for c, a, b in zip(cost, mA, mB)]
    return out_a, out_b, post.index(min(post))


# DECODER


def new_banks():
    return [[None] * 256 for _ in range(3)]


def variable_phase(llr, banks, first_pass):
    """One variable-node phase over all 360 symbols; returns the 360 decisions."""
    decisions = [0] * SYMBOLS
    for v in range(SYMBOLS):
        (ra, sa, ja), (rb, sb, jb) = SYMBOL_EDGES[v]
        addr_a = 64 * sa + ja
        addr_b = 64 * sb + jb
        if first_pass:
            m_a = m_b = ZERO_MESSAGE
        else:
            m_a = banks[ra][addr_a]
            m_b = banks[rb][addr_b]
        out_a, out_b, decisions[v] = vn_update(llr[4 * v:4 * v + 4], m_a, m_b)
        banks[ra][addr_a] = out_a
        banks[rb][addr_b] = out_b
    return decisions


def check_phase(banks, r):
    """Check-node phase of unit r over its own bank."""
    bank = banks[r]
    for j in range(Z):
        msgs = [bank[64 * slot + j] for slot in range(4)]
        coefs = [coefficient(r, slot, j) for slot in range(4)]
        out = cn_update(msgs, coefs)
        for slot in range(4):
            bank[64 * slot + j] = out[slot]


def clamp_limit(limit):
    """The latched limit: 0 selects the maximum (register map revision 2), 11 to 15 clamp to it."""
    if limit == 0:
        return MAX_ITERATIONS
    return min(MAX_ITERATIONS, limit)


def info_bits_of(decisions):
    bits = 0
    for n in range(INFO_SYMBOLS):
        bits |= decisions[info_symbol(n)] << (4 * n)
    return bits


def decode_frame(llr, limit):
    """Full decode; returns a dict with info_bits, converged, iterations, decisions and banks."""
    if len(llr) != CODE_BITS:
        raise ValueError("decode needs 1440 LLRs")
    limit = clamp_limit(limit)
    banks = new_banks()
    decisions = variable_phase(llr, banks, True)
    iterations = 0
    converged = not any(syndrome(decisions))
    while not converged and iterations < limit:
        iterations += 1
        for r in range(3):
            check_phase(banks, r)
        decisions = variable_phase(llr, banks, False)
        converged = not any(syndrome(decisions))
    return {"info_bits": info_bits_of(decisions), "converged": converged,
            "iterations": iterations, "decisions": decisions, "banks": banks}


def decode(llr, limit):
    result = decode_frame(llr, limit)
    return result["info_bits"], result["converged"], result["iterations"]


def status_word(converged, iterations):
    return (int(bool(converged)) << 4) | (iterations & 15)


# STREAM WORDS


def pack_input(llr):
    if len(llr) != CODE_BITS:
        raise ValueError("pack_input needs 1440 LLRs")
    beats = []
    for t in range(BEATS_IN):
        word = 0
        for i in range(8):
            word |= (llr[8 * t + i] & 63) << (6 * i)
        beats.append(word)
    return beats


def unpack_input(beats):
    llr = []
    for word in beats:
        for i in range(8):
            value = (word >> (6 * i)) & 63
            llr.append(value - 64 if value & 32 else value)
    return llr


def pack_output(info_bits):
    if not isinstance(info_bits, int):
        info_bits = sum((bit & 1) << index for index, bit in enumerate(info_bits))
    mask = (1 << 48) - 1
    return [(info_bits >> (48 * t)) & mask for t in range(BEATS_OUT)]


def info_bits_from_symbols(info):
    return sum((value & 15) << (4 * n) for n, value in enumerate(info))


def pack_msg(msg):
    word = 0
    for a in range(16):
        if not 0 <= msg[a] <= 63:
            raise ValueError("message entry out of range")
        word |= msg[a] << (6 * a)
    return word


def unpack_msg(word):
    return [(word >> (6 * a)) & 63 for a in range(16)]


def pack_pp(x):
    word = 0
    for k in range(16):
        if not -128 <= x[k] <= 127:
            raise ValueError("partial product entry out of range")
        word |= (x[k] & 255) << (8 * k)
    return word


def unpack_pp(word):
    values = []
    for k in range(16):
        value = (word >> (8 * k)) & 255
        values.append(value - 256 if value & 128 else value)
    return values


# CHANNEL


def sigma_of(snr_db):
    """Noise deviation for Eb/N0 in dB, BPSK at rate 1/2 (sigma^2 = 1 / (2 R Eb/N0))."""
    return math.sqrt(1.0 / (2.0 * 0.5 * 10.0 ** (snr_db / 10.0)))


def quantize_llr(value):
    return max(-32, min(31, int(math.floor(value + 0.5))))


def awgn_frame(rng, info, snr_db):
    """Channel LLRs of encode(info) at Eb/N0 snr_db; snr_db = inf gives the noiseless frame (+31 / -32)."""
    bits = code_bits(encode(info))
    if math.isinf(snr_db):
        return [-32 if bit else 31 for bit in bits]
    sigma = sigma_of(snr_db)
    scale = 8.0 / (sigma * sigma)
    return [quantize_llr(scale * ((1.0 - 2.0 * bit) + rng.gauss(0.0, sigma))) for bit in bits]


def noise_frame(rng):
    """LLRs of channel noise alone at sigma = 1 (no codeword sent)."""
    return [quantize_llr(8.0 * rng.gauss(0.0, 1.0)) for _ in range(CODE_BITS)]


def random_info(rng):
    return [rng.randrange(16) for _ in range(INFO_SYMBOLS)]
