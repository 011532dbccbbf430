#!/usr/bin/env python3

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import doa_model as model
import gen_vectors as vectors

N = model.N
RANDOM_DETECTIONS = 200

# limits of the 16-bit eigensolver, the eigenvalue error in units of sigma and the off-diagonal norm of |X|
EIGENVALUE_LIMIT = 0.01
OFF_DIAGONAL_LIMIT = 0.05


def random_scene(rng):
    config = int(rng.integers(4))
    count = int(rng.integers(1, 4))
    bins = rng.choice(np.arange(4, 124), size=count, replace=False)
    amplitudes = rng.uniform(0.1, 0.6, count) / np.sqrt(count)
    noise = rng.uniform(0.005, 0.1)
    x = vectors.scene(vectors.CONFIGS[config], list(zip(vectors.between_bins(rng, bins), amplitudes)),
                      noise, rng, coded=bool(rng.integers(2)))
    samples = vectors.quantize(x)
    if rng.random() < 0.15:
        samples = [row[:7] + [(0, 0)] for row in samples]
    return config, samples


def random_detections(count=RANDOM_DETECTIONS, seed=11):
    rng = np.random.default_rng(seed)
    for _ in range(count):
        config, samples = random_scene(rng)
        yield model.detect(samples, vectors.STANDARD_MAPS[config], vectors.STANDARD_STEERING,
                           vectors.THRESHOLD, config)


def unitary_matrix():
    half = model.HALF
    identity = np.eye(half)
    exchange = np.fliplr(identity)
    return np.block([[identity, 1j * identity], [exchange, -1j * exchange]]) / np.sqrt(2)


def toeplitz(lags):
    t_re, t_im = lags
    R = np.zeros((N, N), complex)
    for i in range(N):
        for j in range(N):
            l = i - j
            if l >= 0:
                R[i, j] = t_re[l] + 1j * (t_im[l] if l else 0)
            else:
                R[i, j] = t_re[-l] - 1j * t_im[-l]
    return R


def normalized_rows(Vt):
    V = np.array(Vt, float)
    return V / np.linalg.norm(V, axis=1, keepdims=True)


def off_diagonal(detection):
    X = np.array(detection["X"], float)
    V = normalized_rows(detection["Vt"])
    B = V @ X @ V.T
    return np.linalg.norm(B - np.diag(np.diag(B))) / np.linalg.norm(X)


# checks

def check_transform():
    Q = unitary_matrix()
    worst_element = 0.0
    worst_eigenvalue = 0.0
    for detection in random_detections(40, seed=21):
        R = toeplitz(detection["T"])
        reference = Q.conj().T @ R @ Q
        C = np.array(detection["C"], float)
        scale = np.abs(C).max()
        worst_element = max(worst_element, np.abs(reference - C).max() / scale)
        difference = np.sort(np.linalg.eigvalsh(C)) - np.sort(np.linalg.eigvalsh(R))
        worst_eigenvalue = max(worst_eigenvalue, np.abs(difference).max() / scale)
    ok = worst_element < 1e-12 and worst_eigenvalue < 1e-9
    return ok, "C against Q^H R Q %.1e, eigenvalues of C against R %.1e (of max|C|)" % (
        worst_element, worst_eigenvalue)


def check_eigenvalues():
    errors = []
    for detection in random_detections(60, seed=31):
        X = np.array(detection["X"], float)
        sigma = detection["sigma"]
        reference = np.linalg.eigvalsh(X + sigma * np.eye(N)) - sigma
        estimate = np.sort(np.array(detection["E"], float) / 32768)
        errors.append(np.abs(estimate - reference).max() / sigma)
    worst = max(errors)
    message = "five-sweep eigenvalues against eigh(X + sigma I), median %.1e, worst %.1e of sigma" % (
        float(np.median(errors)), worst)
    return worst < EIGENVALUE_LIMIT, message


def check_angles():
    rng = np.random.default_rng(41)
    misses = []
    for n in range(24):
        config = n % 4
        count = 1 + n % 3
        bins = rng.choice(np.arange(8, 116, 20), size=count, replace=False) + rng.integers(0, 6, count)
        sines = vectors.between_bins(rng, bins)
        amplitudes = np.linspace(0.45, 0.25, count) / np.sqrt(count)
        x = vectors.scene(vectors.CONFIGS[config], list(zip(sines, amplitudes)), 0.01, rng)
        detection = model.detect(vectors.quantize(x), vectors.STANDARD_MAPS[config],
                                 vectors.STANDARD_STEERING, vectors.THRESHOLD, config)
        true_bins = [float(64 * u + 64) for u in sines]
        found = detection["minima"]
        if detection["K"] != count or any(min(abs(b - t) for b in found) > 1 for t in true_bins):
            misses.append((n, sorted(round(t, 1) for t in true_bins), found))
    return not misses, "minima within a bin of every source in 24 clean scenes, misses %s" % misses


def plus_minus_scene():
    amplitude = 16383
    u_code, v_code, z_code = vectors.HADAMARD[1], vectors.HADAMARD[2], vectors.HADAMARD[3]
    mra = vectors.MRA
    carried = {mra[0]: u_code, mra[1]: v_code, 17: u_code + v_code, mra[2]: z_code}
    positions = vectors.CONFIGS[0]
    samples = []
    for n in range(model.SNAPSHOTS):
        samples.append([(int(amplitude * carried[p][n]) if p in carried and c != 7 else 0, 0)
                        for c, p in enumerate(positions)])
    return samples


def check_plus_minus():
    detection = model.detect(plus_minus_scene(), vectors.STANDARD_MAPS[0], vectors.STANDARD_STEERING,
                             vectors.THRESHOLD, 0)
    X = np.array(detection["X"], float)
    reference = np.linalg.eigvalsh(X)
    estimate = np.sort(np.array(detection["E"], float) / 32768)
    unit = 2 * detection["T"][0][0] / 2 ** detection["e"]
    ok = (abs(estimate[0] - reference[0]) < 0.01 * unit and abs(reference[0] + 1.118 * unit) < 0.01 * unit
          and np.abs(estimate - reference).max() < 0.01 * unit)
    return ok, "±lambda scene, lowest eigenvalue %.3f U (true %.3f U), eigenvalues within %.4f U" % (
        estimate[0] / unit, reference[0] / unit, np.abs(estimate - reference).max() / unit)


def scaled_detection(x, scale, threshold):
    return model.detect(vectors.quantize(x * scale), vectors.STANDARD_MAPS[0], vectors.STANDARD_STEERING,
                        threshold, 0)


def check_threshold():
    rng = np.random.default_rng(51)
    x = vectors.scene(vectors.CONFIGS[0], list(zip(vectors.between_bins(rng, [30, 90]), (0.4, 0.2))), 0.01, rng)

    # find the input scale at which a 0.2% rise moves the exponent up by one
    low, high = 0.8, 1.6
    base = scaled_detection(x, low, 0)["e"]
    while high - low > 1e-5:
        middle = (low + high) / 2
        if scaled_detection(x, middle, 0)["e"] > base:
            high = middle
        else:
            low = middle
    scale = low * 0.9995
    before = scaled_detection(x, scale, 0)
    weakest = sorted(before["E"])[-2] * 2.0 ** (before["e"] - 65)

    # threshold at 0.8 of the weaker source in absolute units, which a comparison that ignores the step fails
    mantissa = int(0.8 * weakest * 2 ** 16)
    threshold = 16 << 16 | mantissa
    before = scaled_detection(x, scale, threshold)
    after = scaled_detection(x, scale * 1.002, threshold)
    ok = (after["e"] == before["e"] + 1 and before["K"] == after["K"] == 2
          and before["sources"] == after["sources"])
    return ok, "0.2%% rise moves e %d to %d, K %d to %d" % (before["e"], after["e"], before["K"], after["K"])


def float_jacobi(A):
    W = A.copy()
    V = np.eye(N)
    for _ in range(model.SWEEPS):
        for pairs in model.round_schedule():
            for p, q in pairs:
                d = W[q] @ W[q] - W[p] @ W[p]
                g = 2 * W[p] @ W[q]
                theta = 0.5 * np.arctan2(g if d >= 0 else -g, abs(d))
                c, s = np.cos(theta), np.sin(theta)
                W[p], W[q] = c * W[p] - s * W[q], s * W[p] + c * W[q]
                V[p], V[q] = c * V[p] - s * V[q], s * V[p] + c * V[q]
    return V


def check_off_diagonal():
    norms = []
    float_norms = []
    largest_theta = 0
    saturated = 0
    for n, detection in enumerate(random_detections()):
        norms.append(off_diagonal(detection))
        largest_theta = max(largest_theta, max(abs(step[6]) for step in detection["trace"]))
        saturated += detection["saturated"]

        # the same schedule in floating point separates convergence from 16-bit rounding
        if n % 4 == 0:
            X = np.array(detection["X"], float)
            V = float_jacobi(X + detection["sigma"] * np.eye(N))
            float_norms.append(off_diagonal({"X": detection["X"], "Vt": V}))

    worst = max(norms)
    message = ("off-diagonal norm after five sweeps over %d detections, median %.2e, worst %.2e of |X| "
               "(floating point on the same schedule, median %.1e, worst %.1e); "
               "largest |theta| %d, %d saturated elements"
               % (len(norms), float(np.median(norms)), worst, float(np.median(float_norms)), max(float_norms),
                  largest_theta, saturated))
    return worst < OFF_DIAGONAL_LIMIT, message


def check_vectors():
    mismatched = []
    for release, folder in vectors.RELEASE_DIRS.items():
        tables = None
        for builder in vectors.BUILDERS:
            name = builder.__name__
            base = os.path.join(folder, name)
            shown = os.path.relpath(base, vectors.CASES_DIR)
            if not os.path.exists(base + ".in.hex") or not os.path.exists(base + ".out.hex"):
                mismatched.append(shown + " missing")
                continue
            run = model.run_stream(model.read_input_hex(base + ".in.hex"),
                                   tables if name in vectors.AFTER_WORKLOAD else None, release)
            if name == "workload":
                tables = run["tables"]
            if run["results"] != model.read_output_hex(base + ".out.hex"):
                mismatched.append(shown)
    return not mismatched, "committed vectors of both releases replayed through the model, mismatches %s" % mismatched


def number_fields(word):
    return word >> 60 & 0xF, word >> 13 & 7


def check_number():
    # the counter alone, past two wraps of the seven-bit number
    wrong = []
    for release, bits in model.NUMBER_BITS.items():
        number = 0
        for n in range(300):
            word = model.pack_beat(0, 0, 0, 0, 0, 0, 0, 0, 0, number)
            expected = (n % 16, (n % 128) >> 4 if bits == 7 else 0)
            if number_fields(word) != expected or model.unpack_beat(word)["number"] != n % (1 << bits):
                wrong.append((release, n))
            number = model.next_number(number, release)

    # a stream of 130 detections of zero samples, one beat each
    stream = vectors.Stream("numbers")
    vectors.load_tables(stream)
    zero = [[(0, 0)] * model.CHANNELS for _ in range(model.SNAPSHOTS)]
    for n in range(130):
        vectors.add_detection(stream, zero, n % 4, "zero")
    run = model.run_stream(stream.beats(), release="1.1")
    fields = [number_fields(word) for _, word in run["results"]]
    expected = [(n % 16, (n % 128) >> 4) for n in range(130)]
    ok = not wrong and fields == expected
    return ok, "number bits 63:60 and 15:13 over 300 steps of each release, wrong %s; 130 detections " \
        "of release 1.1 give %s at 15 and 16, %s at 127 and 128" % (wrong[:4], fields[15:17], fields[127:129])


CHECKS = [check_transform, check_eigenvalues, check_angles, check_plus_minus, check_threshold,
          check_off_diagonal, check_vectors, check_number]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="checks to run, all by default")
    arguments = parser.parse_args()

    failed = 0
    for check in CHECKS:
        name = check.__name__[len("check_"):]
        if arguments.names and name not in arguments.names:
            continue
        try:
            ok, message = check()
        except Exception as error:
            ok, message = False, "crashed: %r" % error
        failed += not ok
        print("%s %-13s %s" % ("PASS" if ok else "FAIL", name, message))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
