"""Integer reference of the magnitude index, the actuator and the table generator."""

import numpy as np


def mag_index(i, q):
    x = np.abs(np.asarray(i, dtype=np.int64)) << 2
    y = np.abs(np.asarray(q, dtype=np.int64)) << 2
    for step in range(8):
        up = y >= 0
        x, y = (np.where(up, x + (y >> step), x - (y >> step)),
                np.where(up, y - (x >> step), y + (x >> step)))
    return np.minimum(511, x >> 9)


def delayed(values, lag):
    out = np.zeros_like(values)
    out[lag:] = values[:len(values) - lag]
    return out


def actuate(i, q, tables, signal_lag, envelope_lag):
    """Output of one actuator from zero history; tables[b][index] = (GI, GQ)."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    index = mag_index(i, q)
    sum_re = np.zeros(len(i), dtype=np.int64)
    sum_im = np.zeros(len(i), dtype=np.int64)
    for b in range(8):
        xi = delayed(i, signal_lag[b])
        xq = delayed(q, signal_lag[b])
        gain = tables[b][delayed(index, envelope_lag[b])]
        gi = gain[:, 0]
        gq = gain[:, 1]
        sum_re += xi * gi - xq * gq
        sum_im += xi * gq + xq * gi
    y_i = np.clip((sum_re + (1 << 14)) >> 15, -32768, 32767)
    y_q = np.clip((sum_im + (1 << 14)) >> 15, -32768, 32767)
    return y_i, y_q


def generate_tables(coefficients, psi):
    """coefficients[b][k] = (aI, aQ) in Q2.15, psi[k][index] in Q1.16."""
    coefficients = np.asarray(coefficients, dtype=np.int64)
    psi = np.asarray(psi, dtype=np.int64)
    tables = np.zeros((8, 512, 2), dtype=np.int64)
    for b in range(8):
        for part in range(2):
            total = (coefficients[b, :, part, None] * psi).sum(axis=0)
            tables[b, :, part] = np.clip((total + (1 << 15)) >> 16, -(1 << 17), (1 << 17) - 1)
    return tables


def unity_tables():
    tables = np.zeros((8, 512, 2), dtype=np.int64)
    tables[0, :, 0] = 32768
    return tables
