#!/usr/bin/env python3

import argparse
import sys

N = 18
HALF = 9
BINS = 128
SNAPSHOTS = 32
CHANNELS = 8
SWEEPS = 5
LAG_BITS = 42

ANGLES = (51472, 30386, 16055, 8150, 4091, 2047, 1024, 512,
          256, 128, 64, 32, 16, 8, 4, 2)
CORDIC_START = 39797
ONE = 16384
VT_ONE = 32767

TARGET_LAGMAP = 0
TARGET_STEERING = 1
TARGET_THRESHOLD = 2

# detection number width of each release
NUMBER_BITS = {"1.0": 4, "1.1": 7}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rne(value, k):
    if k == 0:
        return value
    quotient = value >> k
    remainder = value - (quotient << k)
    half = 1 << (k - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


# table decoding

def decode_map(words):
    entries = []
    for word in range(22):
        for i in range(3):
            e = 3 * word + i
            if e >= CHANNELS * CHANNELS:
                continue
            field = (words[word] >> (10 * i)) & 0x3FF
            lag = field & 0x1F
            if not field >> 6 & 1 or lag >= N:
                continue
            entries.append((e // CHANNELS, e % CHANNELS, lag, field >> 5 & 1))
    weights = [words[32 + lag] & 0xFFFF for lag in range(N)]
    return entries, weights


def steering_element(banks, b, j):
    h, s = divmod(j // 4, 3)
    word = banks[s][2 * b + h]
    return signed(word >> (16 * (j % 4)), 16)


def decode_steering(banks):
    return [[steering_element(banks, b, j) for j in range(N)] for b in range(BINS)]


def decode_snapshot(data):
    samples = []
    for c in range(CHANNELS):
        samples.append((signed(data >> (32 * c), 16), signed(data >> (32 * c + 16), 16)))
    return samples


# covariance

def lag_sums(snapshots, entries):
    s_re = [0] * N
    s_im = [0] * N
    for samples in snapshots:
        for a, b, lag, conjugate in entries:
            ia, qa = samples[a]
            ib, qb = samples[b]
            p_re = ia * ib + qa * qb
            p_im = qa * ib - ia * qb
            s_re[lag] = signed(s_re[lag] + p_re, LAG_BITS)
            s_im[lag] = signed(s_im[lag] + (-p_im if conjugate else p_im), LAG_BITS)
    return s_re, s_im


def weighted_lags(sums, weights):
    s_re, s_im = sums
    return [s_re[l] * weights[l] for l in range(N)], [s_im[l] * weights[l] for l in range(N)]


def transform(lags):
    t_re, t_im = lags

    def re(l):
        return t_re[abs(l)]

    def im(l):
        if l > 0:
            return t_im[l]
        if l < 0:
            return -t_im[-l]
        return 0

    C = [[0] * N for _ in range(N)]
    for a in range(HALF):
        for b in range(HALF):
            l1 = a - b
            l2 = a + b - 17
            C[a][b] = re(l1) + re(l2)
            C[a][HALF + b] = -im(l1) + im(l2)
            C[HALF + a][b] = -im(b - a) + im(l2)
            C[HALF + a][HALF + b] = re(l1) - re(l2)
    return C


def diagonal_shift(X):
    return N * max(abs(v) for row in X for v in row)


def block_exponent(C):
    largest = max(abs(v) for row in C for v in row)
    e = 0
    while 36 * largest >= 1 << (15 + e):
        e += 1
    return e


# eigensolver

def round_schedule():
    rounds = []
    for t in range(17):
        pairs = [(t, 17)]
        for i in range(1, 9):
            u = (t + i) % 17
            v = (t - i) % 17
            pairs.append((min(u, v), max(u, v)))
        rounds.append(pairs)
    return rounds


def cordic_angle(d, g):
    if g == 0:
        return ONE, 0, 0

    x0 = abs(d)
    y0 = g if d >= 0 else -g
    k = max(0, max(x0, abs(y0)).bit_length() - 22)
    x = x0 >> k
    y = y0 >> k
    z = 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
    theta = z >> 1

    x, y, z = CORDIC_START, 0, theta
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
    c = max(-ONE, min(ONE, rne(x, 2)))
    s = max(-ONE, min(ONE, rne(y, 2)))
    return c, s, theta


def rotate(rows, p, q, c, s):
    saturated = 0
    new_p = []
    new_q = []
    for u, v in zip(rows[p], rows[q]):
        first = rne(c * u - s * v, 14)
        second = rne(s * u + c * v, 14)
        saturated += (first != sat16(first)) + (second != sat16(second))
        new_p.append(sat16(first))
        new_q.append(sat16(second))
    rows[p] = new_p
    rows[q] = new_q
    return saturated


def jacobi(W, Vt, sweeps=SWEEPS):
    W = [row[:] for row in W]
    Vt = [row[:] for row in Vt]
    trace = []
    saturated = 0
    schedule = round_schedule()
    for sweep in range(sweeps):
        for t, pairs in enumerate(schedule):
            for p, q in pairs:
                d = sum(W[q][j] * W[q][j] - W[p][j] * W[p][j] for j in range(N))
                g = sum(2 * W[p][j] * W[q][j] for j in range(N))
                c, s, theta = cordic_angle(d, g)
                trace.append((sweep, t, p, q, d, g, theta, c, s))
                saturated += rotate(W, p, q, c, s)
                saturated += rotate(Vt, p, q, c, s)
    return W, Vt, trace, saturated


# sources and scan

def threshold_fields(threshold):
    return threshold & 0xFFFF, threshold >> 16 & 0x3F


def above_threshold(E, e, threshold):
    mantissa, exponent = threshold_fields(threshold)
    u = e - 65 + exponent
    if u >= 0:
        return (E << u) > mantissa
    return E > (mantissa << -u)


def select_sources(E, e, threshold):
    above = [k for k in range(N) if above_threshold(E[k], e, threshold)]
    ranked = sorted(above, key=lambda k: (-E[k], k))
    return ranked[:4]


def scan(Vt, sources, steering):
    P = []
    A = []
    D = []
    for a in steering:
        power = 0
        for k in sources:
            projection = sat16(rne(sum(Vt[k][j] * a[j] for j in range(N)), 15))
            power += projection * projection
        norm = sum(v * v for v in a)
        P.append(power)
        A.append(norm)
        D.append(norm - power)
    return P, A, D


def local_minima(D):
    found = []
    for b in range(BINS):
        if b > 0 and not D[b] < D[b - 1]:
            continue
        if b < BINS - 1 and not D[b] <= D[b + 1]:
            continue
        found.append(b)
    return found


# result beats

def pack_beat(bin_index, valid, rank, count, depth, eigenvalue, e, config, dropped, number):
    return (bin_index
            | valid << 7
            | rank << 8
            | count << 10
            | (depth & 0xFFFF) << 16
            | (eigenvalue & 0xFFFF) << 32
            | e << 48
            | config << 54
            | dropped << 56
            | (number & 0xF) << 60
            | (number >> 4) << 13)


def unpack_beat(word):
    return {
        "bin": word & 0x7F,
        "valid": word >> 7 & 1,
        "rank": word >> 8 & 3,
        "K": word >> 10 & 7,
        "depth": signed(word >> 16, 16),
        "eigenvalue": signed(word >> 32, 16),
        "e": word >> 48 & 0x3F,
        "config": word >> 54 & 3,
        "dropped": word >> 56 & 0xF,
        "number": (word >> 60 & 0xF) | (word >> 13 & 7) << 4,
    }


# one detection

def detect(snapshots, map_words, steering, threshold, config=0, dropped=0, number=0, sums=None):
    entries, weights = decode_map(map_words)
    S = sums if sums is not None else lag_sums(snapshots, entries)
    T = weighted_lags(S, weights)
    C = transform(T)
    e = block_exponent(C)
    X = [[rne(v, e) for v in row] for row in C]

    sigma = diagonal_shift(X)
    W0 = [[X[i][j] + (sigma if i == j else 0) for j in range(N)] for i in range(N)]
    Vt0 = [[VT_ONE if i == j else 0 for j in range(N)] for i in range(N)]
    W, Vt, trace, saturated = jacobi(W0, Vt0)

    E = [sum(W[k][j] * Vt[k][j] for j in range(N)) - (sigma << 15) for k in range(N)]
    sources = select_sources(E, e, threshold)
    K = len(sources)
    P, A, D = scan(Vt, sources, steering)
    found = local_minima(D)
    minima = sorted(found, key=lambda b: (D[b], b))[:K]

    beats = []
    if K == 0:
        beats.append(pack_beat(0, 0, 0, 0, 0, 0, e, config, dropped, number))
    for r, b in enumerate(minima):
        depth = sat16(rne(D[b], 15))
        eigenvalue = sat16(rne(E[sources[r]], 15))
        beats.append(pack_beat(b, 1, r, K, depth, eigenvalue, e, config, dropped, number))

    return {
        "entries": entries, "weights": weights,
        "S": S, "T": T, "C": C, "e": e, "X": X, "sigma": sigma,
        "W0": W0, "W": W, "Vt": Vt, "trace": trace, "saturated": saturated,
        "E": E, "K": K, "sources": sources,
        "P": P, "A": A, "D": D, "local_minima": found, "minima": minima,
        "beats": beats,
    }


# input stream

class Tables:
    def __init__(self):
        self.lagmap = [None] * 256
        self.steering = [[None] * 256 for _ in range(3)]

    def copy(self):
        other = Tables()
        other.lagmap = self.lagmap[:]
        other.steering = [bank[:] for bank in self.steering]
        return other

    def map_words(self, config):
        words = self.lagmap[64 * config:64 * config + 64]
        used = list(range(22)) + list(range(32, 32 + N))
        if any(words[w] is None for w in used):
            raise ValueError("configuration %d reads an unwritten lag map word" % config)
        return [w or 0 for w in words]

    def steering_vectors(self):
        for s in range(3):
            for word in range(256):
                h = word & 1
                if self.steering[s][word] is None and 4 * (3 * h + s) < N:
                    raise ValueError("detection reads unwritten steering bank %d word %d" % (s, word))
        banks = [[w or 0 for w in bank] for bank in self.steering]
        return decode_steering(banks)


def write_config(tables, state, data):
    target = data >> 64 & 3
    address = data >> 66 & 0x3FF
    value = data & ((1 << 64) - 1)
    if target == TARGET_LAGMAP:
        tables.lagmap[address & 0xFF] = value & 0xFFFFFFFF
    elif target == TARGET_STEERING:
        bank = address >> 8 & 3
        if bank < 3:
            tables.steering[bank][address & 0xFF] = value
    elif target == TARGET_THRESHOLD:
        state["threshold"] = value & 0x3FFFFF


def next_number(number, release):
    return (number + 1) % (1 << NUMBER_BITS[release])


def run_stream(beats, tables=None, release="1.0"):
    # tables survive a reset, so a stream played after a reset takes those of the stream before it
    tables = tables.copy() if tables is not None else Tables()
    state = {"threshold": 0, "dropped": 0, "number": 0}
    results = []
    detections = []
    packet = None

    for tlast, tuser, data in beats:
        if packet is None:
            packet = {"config": bool(tuser & 1), "array": tuser >> 1 & 3, "beats": []}
        if packet["config"]:
            write_config(tables, state, data)
        else:
            packet["beats"].append(data)
        if not tlast:
            continue

        if not packet["config"]:
            if len(packet["beats"]) == SNAPSHOTS:
                snapshots = [decode_snapshot(d) for d in packet["beats"]]
                config = packet["array"]
                result = detect(snapshots, tables.map_words(config), tables.steering_vectors(),
                                state["threshold"], config, state["dropped"], state["number"])
                result["config"] = config
                result["threshold"] = state["threshold"]
                detections.append(result)
                for i, word in enumerate(result["beats"]):
                    results.append((int(i == len(result["beats"]) - 1), word))
                state["dropped"] = 0
                state["number"] = next_number(state["number"], release)
            else:
                state["dropped"] = min(15, state["dropped"] + 1)
        packet = None

    return {"results": results, "detections": detections, "tables": tables,
            "threshold": state["threshold"], "dropped": state["dropped"],
            "open_packet": packet is not None}


# vector files

def read_input_hex(path):
    beats = []
    with open(path) as source:
        for line in source:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            if value >> 260 == 0xF:
                break
            beats.append((value >> 259 & 1, value >> 256 & 7, value & ((1 << 256) - 1)))
    return beats


def read_output_hex(path):
    results = []
    with open(path) as source:
        for line in source:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            if value >> 68 == 0xF:
                break
            results.append((value >> 64 & 1, value & ((1 << 64) - 1)))
    return results


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("stream", help="CASE.in.hex")
    parser.add_argument("previous", nargs="?", help="the stream played before a reset, for its tables")
    parser.add_argument("--release", choices=sorted(NUMBER_BITS), default="1.0")
    arguments = parser.parse_args(arguments)

    tables = None
    if arguments.previous:
        tables = run_stream(read_input_hex(arguments.previous))["tables"]
    run = run_stream(read_input_hex(arguments.stream), tables, arguments.release)

    for n, det in enumerate(run["detections"]):
        print("detection %d config %d e %d sigma %d K %d sources %s saturated %d"
              % (n, det["config"], det["e"], det["sigma"], det["K"], det["sources"], det["saturated"]))
        print("  E " + " ".join(str(v) for v in det["E"]))
        for word in det["beats"]:
            fields = unpack_beat(word)
            print("  %016x bin %3d rank %d depth %6d eigenvalue %6d dropped %d number %d"
                  % (word, fields["bin"], fields["rank"], fields["depth"], fields["eigenvalue"],
                     fields["dropped"], fields["number"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
