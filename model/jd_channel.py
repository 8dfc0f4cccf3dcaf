import numpy as np

import jd_model as model

SPREADING = 16


def hadamard(order):
    matrix = np.array([[1]])
    while matrix.shape[0] < order:
        matrix = np.block([[matrix, matrix], [matrix, -matrix]])
    return matrix


def symbols(rng, modulation, count):
    if modulation == model.MODULATION_QPSK:
        levels = np.array([-1.0, 1.0]) / np.sqrt(2.0)
    else:
        levels = np.array([-3.0, -1.0, 1.0, 3.0]) / np.sqrt(10.0)
    return rng.choice(levels, count) + 1j * rng.choice(levels, count)


def system_matrix(rng, k_codes, taps):
    walsh = hadamard(SPREADING)
    chosen = rng.choice(SPREADING, k_codes, replace=False)
    scrambling = rng.choice([-1.0, 1.0], SPREADING) * (1j ** np.arange(SPREADING))
    profile = np.exp(-np.arange(taps) / max(taps / 3.0, 1.0))
    channel = (rng.standard_normal(taps) + 1j * rng.standard_normal(taps)) * np.sqrt(profile / 2.0)
    channel /= np.linalg.norm(channel)
    responses = [np.convolve(walsh[c] * scrambling / np.sqrt(SPREADING), channel) for c in chosen]
    chips = model.BLOCK_ROWS * SPREADING + taps - 1
    a_matrix = np.zeros((chips, model.BLOCK_ROWS * k_codes), dtype=complex)
    for n in range(model.BLOCK_ROWS):
        for k in range(k_codes):
            a_matrix[n * SPREADING:n * SPREADING + len(responses[k]), n * k_codes + k] = responses[k]
    return a_matrix


def quantize(value, fraction, bits):
    limit = 1 << (bits - 1)
    return np.clip(np.floor(value * (1 << fraction) + 0.5), -limit, limit - 1).astype(np.int64)


def make_slot(rng, k_codes, taps, snr_db, modulations, load=0.4):
    """Random slot: quantized link values plus the transmitted symbols."""
    a_base = system_matrix(rng, k_codes, taps)
    gram = a_base.conj().T @ a_base
    level = np.max(np.real(np.diag(gram[:k_codes, :k_codes])))
    data = [np.concatenate([symbols(rng, modulations[k], 1) for _ in range(model.BLOCK_ROWS) for k in range(k_codes)])
            for _ in range(2)]
    noise = [rng.standard_normal(a_base.shape[0]) + 1j * rng.standard_normal(a_base.shape[0]) for _ in range(2)]
    while True:
        gain = np.sqrt(load / level)
        a_matrix = gain * a_base
        sigma2 = load / (10.0 ** (snr_db / 10.0))
        sigma2_field = int(min(max(np.floor(sigma2 * 32768 + 0.5), model.SIGMA2_MIN), model.SIGMA2_MAX))
        sigma2_real = sigma2_field / 32768.0
        y = [a_matrix.conj().T @ (a_matrix @ d + np.sqrt(sigma2_real / 2.0) * n) for d, n in zip(data, noise)]
        peak = max(np.max(np.abs(np.real(v))) for v in y + [np.imag(v) for v in y])
        if peak < 0.97:
            break
        load *= 0.9
    gram = a_matrix.conj().T @ a_matrix
    r0 = gram[:k_codes, :k_codes]
    r1 = gram[k_codes:2 * k_codes, :k_codes]
    r0_re = np.triu(quantize(np.real(r0), 15, 16))
    r0_im = np.triu(quantize(np.imag(r0), 15, 16), 1)
    slot = dict(K=k_codes, sigma2_field=sigma2_field, sigma2=model.clamp_sigma2(sigma2_field),
                R0=(r0_re, r0_im),
                R1=(quantize(np.real(r1), 15, 16), quantize(np.imag(r1), 15, 16)),
                y=[(2 * quantize(np.real(v).reshape(model.BLOCK_ROWS, k_codes), 11, 12),
                    2 * quantize(np.imag(v).reshape(model.BLOCK_ROWS, k_codes), 11, 12)) for v in y])
    return slot, data
