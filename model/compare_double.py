"""Compare model/ksf_arith.py with a double-precision filter on the same fields.

Prints one line per figure. Exit status 1 when a limit case leaves the bound
given in Pahang-KSF Arithmetic, section Accuracy.
"""

import math
import random
import sys

import ksf_arith as ka

SPACING = 640
PITCH = 128


def real_block(x, t, c00, c01, c11):
    return [float(x), t * 2.0 ** ka.SLOPE_EXP, c00 * 2.0 ** ka.C00_EXP,
            c01 * 2.0 ** ka.C01_EXP, c11 * 2.0 ** ka.C11_EXP]


def real_update(block, layer, forced=None):
    """forced = (measurement or None, accepted) repeats the fixed filter's choices."""
    x, t, c00, c01, c11 = block
    dz = min(layer['dz'], 32767)
    dz2 = min(layer['dz2'], 32767) * 2.0 ** ka.DZ2_EXP
    v = min(max(layer['var'], 1), 32767) * 2.0 ** ka.VAR_EXP
    xp = x + t * dz
    c00p = max(0.0, c00 + 2 * dz * c01 + dz2 * c11)
    c01p = c01 + dz * c11
    kept = [xp, t, c00p, c01p, c11]
    best = None
    for valid, w, d in layer['cand']:
        if valid:
            for m in (w + d, w - d):
                if best is None or abs(m - xp) < abs(best):
                    best = m - xp
    if forced is not None:
        best = None if forced[0] is None else forced[0] - xp
    if best is None:
        return kept, None
    s = c00p + v
    increment = best * best / s
    if forced is not None and not forced[1]:
        return kept, None
    if forced is None and increment / 2.0 ** ka.CHI2_EXP > layer['cut']:
        return kept, None
    new = [xp + c00p * best / s, t + c01p * best / s, c00p * v / s, c01p * v / s,
           c11 - c01p * c01p / s]
    return new, increment


def fixed_update(block, layer):
    """Fixed-point layer update with its measurement choice."""
    dz = min(layer['dz'], 32767)
    dz2 = min(layer['dz2'], 32767)
    xp, _, _ = ka.propagate(block, dz, dz2)
    r = ka.best_residual(xp, layer['cand'])
    new, increment = ka.update_layer(block, layer)
    choice = (None if r is None else xp + r, increment is not None)
    return new, None if increment is None else increment * 2.0 ** ka.CHI2_EXP, choice


def limit_case():
    """First y layer far from the seed, largest y covariance, smallest V."""
    worst = {}
    print('limit case: c00y = c11y = 32767, c01y = 0, var = 1 (V = 1 u^2)')
    print(f'{"dz":>6} {"c00 fix":>9} {"c00 dbl":>9} {"c01 fix":>8} {"c01 dbl":>9} '
          f'{"c11 fix":>8} {"c11 dbl":>9} {"dy fix":>7} {"dy dbl":>9} {"dty fix":>7} {"dty dbl":>9}')
    for dz in (640, 1920, 4480, 7040, 8191):
        block = (0, 0, 32767, 0, 32767)
        layer = {'dz': dz, 'dz2': ka.dz2_field(dz), 'var': 1, 'cut': 4095,
                 'cand': [(1, 1500, 0), (0, 0, 0)]}
        fixed, _, _ = fixed_update(block, layer)
        real, _ = real_update(real_block(*block), layer)
        scaled = [real[0], real[1] / 2.0 ** ka.SLOPE_EXP, real[2] / 2.0 ** ka.C00_EXP,
                  real[3] / 2.0 ** ka.C01_EXP, real[4] / 2.0 ** ka.C11_EXP]
        print(f'{dz:6d} {fixed[2]:9d} {scaled[2]:9.3f} {fixed[3]:8d} {scaled[3]:9.3f} '
              f'{fixed[4]:8d} {scaled[4]:9.3f} {fixed[0]:7d} {scaled[0]:9.3f} '
              f'{fixed[1]:7d} {scaled[1]:9.3f}')
        for i, name in enumerate(('y', 'ty', 'c00', 'c01', 'c11')):
            worst[name] = max(worst.get(name, 0.0), abs(fixed[i] - scaled[i]))
    print('limit case worst difference in stored LSB: '
          + ', '.join(f'{k} {v:.2f}' for k, v in worst.items()))
    return all(v <= 1.0 for v in worst.values())


def muon_road(rng, sigma):
    x0 = rng.uniform(1000, 7000)
    tx = rng.uniform(-0.2, 0.2)
    y0 = rng.uniform(1000, 7000)
    ty = rng.uniform(-0.1, 0.1)
    lever = 11 * SPACING
    x0_wire = round(x0 / PITCH) * PITCH
    x11_wire = round((x0 + tx * lever) / PITCH) * PITCH
    tx_field = ka.sat(round((x11_wire - x0_wire) * 4096 / lever), 16)
    cell = PITCH * PITCH / 12.0
    seed = {'x0': x0_wire, 'tx': tx_field, 'bx': 0,
            'c00': ka.c00_field(cell), 'c01': ka.c01_field(-cell / lever),
            'c11': ka.c11_field(2 * cell / lever ** 2)}
    init = {'y0': 4000, 'ty0': 0, 'c00': ka.c00_field(1920.0 ** 2), 'c01': 0,
            'c11': ka.c11_field(0.09), 'chi2_max': 4095, 'min_hits': 0}
    priors = ([float(x0_wire), tx_field * 2.0 ** ka.SLOPE_EXP, cell, -cell / lever, 2 * cell / lever ** 2],
              [4000.0, 0.0, 1920.0 ** 2, 0.0, 0.09])
    layers = []
    last = {0: 0, 1: 0}
    for k in range(1, 11):
        view = 1 if k in ka.Y_LAYERS else 0
        z = k * SPACING
        dz = z - last[view]
        last[view] = z
        true = (y0 + ty * z) if view else (x0 + tx * z)
        wire = round(true / PITCH) * PITCH
        d = min(255, round(abs(true - wire + rng.gauss(0, sigma))))
        layers.append({'view': view, 'dz': dz, 'dz2': ka.dz2_field(dz),
                       'var': ka.var_field(sigma), 'cut': 400,
                       'cand': [(1, wire, d), (0, 0, 0)]})
    return seed, init, layers, priors


def road_compare(rng, sigma, count):
    """Same choices as the fixed filter: arithmetic error only; free choices: agreement."""
    diffs = {'x': [], 'tx': [], 'y': [], 'ty': [], 'chi2': []}
    agree = 0
    for _ in range(count):
        seed, init, layers, priors = muon_road(rng, sigma)
        _, trk = ka.follow_road(seed, init, layers)
        fixed = ka.unpack_track(trk)
        state = {0: (ka.signed(seed['x0'], 18), seed['tx'], seed['c00'], seed['c01'], seed['c11']),
                 1: (init['y0'], init['ty0'], init['c00'], init['c01'], init['c11'])}
        same = {0: list(priors[0]), 1: list(priors[1])}
        free = {0: list(priors[0]), 1: list(priors[1])}
        chi2 = 0.0
        choices_fixed = []
        choices_free = []
        for layer in layers:
            view = layer['view']
            state[view], _, choice = fixed_update(state[view], layer)
            same[view], increment = real_update(same[view], layer, choice)
            if increment is not None:
                chi2 += increment
            free[view], increment = real_update(free[view], layer)
            choices_fixed.append(choice[1])
            choices_free.append(increment is not None)
        agree += choices_fixed == choices_free
        sx = math.sqrt(max(same[0][2], 1e-9))
        stx = math.sqrt(max(same[0][4], 1e-12))
        sy = math.sqrt(max(same[1][2], 1e-9))
        sty = math.sqrt(max(same[1][4], 1e-12))
        diffs['x'].append((fixed['x'] - same[0][0]) / sx)
        diffs['tx'].append((fixed['tx'] * 2.0 ** ka.SLOPE_EXP - same[0][1]) / stx)
        diffs['y'].append((fixed['y'] - same[1][0]) / sy)
        diffs['ty'].append((fixed['ty'] * 2.0 ** ka.SLOPE_EXP - same[1][1]) / sty)
        diffs['chi2'].append(fixed['chi2'] * 2.0 ** ka.CHI2_EXP - min(chi2, 4095 * 2.0 ** ka.CHI2_EXP))
    print(f'roads with sigma {sigma} u, {count} muons, cut 25: same accept pattern as double '
          f'{100.0 * agree / count:.1f}%')
    print('  fixed minus double with the same choices (states in sigma of the double filter, '
          'chi-square absolute):')
    for name, values in diffs.items():
        rms = math.sqrt(sum(v * v for v in values) / len(values))
        print(f'    {name:5s} rms {rms:7.3f}  worst {max(abs(v) for v in values):7.3f}')


def main():
    rng = random.Random(5)
    passed = limit_case()
    for sigma in (3.2, 9.6, 16.0):
        road_compare(rng, sigma, 2000)
    print('COMPARE ' + ('PASS' if passed else 'FAIL'))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
