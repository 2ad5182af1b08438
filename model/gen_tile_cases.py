"""Roads and records of the tile testbench, from the seeds of the top-level cases."""

import os
import random

import gen_cases
import ksf_arith
import ksf_model as km

LANE_BITS = 128
BEAT_BITS = 2 * LANE_BITS
ROAD_BITS = 6 * BEAT_BITS
RECORD_AT = ROAD_BITS
KIND_AT = RECORD_AT + 96
FENCE_AT = KIND_AT + 1
RESET_AT = FENCE_AT + 1
PULSE_AT = RESET_AT + 1
WORD_BITS = PULSE_AT + 1
DIGITS = (WORD_BITS + 3) // 4

SEED_INDEX = 0
INIT_INDEX = 11

# roads that follow a reset or a change of constants carry every candidate
# in slot 1, so the tile must learn each layer's low wire bits from slot 1
FIRST_ROADS = 8
SWAP_SHARE = 0.25


def u(value, width):
    return value & ((1 << width) - 1)


def seed_lane(seed):
    return (SEED_INDEX << 2 | u(seed['x0'], 18) << 6 | u(seed['tx'], 16) << 24 | u(seed['bx'], 8) << 40
            | u(seed['c00'], 16) << 48 | u(seed['c01'], 16) << 64 | u(seed['c11'], 16) << 80)


def init_lane(init):
    return (INIT_INDEX << 2 | u(init['y0'], 18) << 6 | u(init['ty0'], 16) << 24 | u(init['c00'], 16) << 40
            | u(init['c01'], 16) << 56 | u(init['c11'], 16) << 72 | u(init['chi2_max'], 12) << 88
            | u(init['min_hits'], 4) << 100)


def layer_lane(k, layer):
    word = k << 2 | (layer['view'] & 1) << 6
    for slot, (valid, w, d) in enumerate(layer['cand']):
        if valid:
            word |= (1 | u(w, 18) << 1 | u(d, 8) << 19) << (7 + 27 * slot)
    return (word | u(layer['dz'], 16) << 61 | u(layer['dz2'], 16) << 77 | u(layer['var'], 16) << 93
            | u(layer['cut'], 12) << 109)


def road_beats(seed, init, layers):
    lanes = [seed_lane(seed), init_lane(init)]
    lanes.extend(layer_lane(k, layer) for k, layer in zip(km.FOLLOWED_LAYERS, layers))
    word = 0
    for position, lane in enumerate(lanes):
        word |= lane << (LANE_BITS * position)
    return word


def only_slot1(layers):
    moved = []
    for layer in layers:
        valid = [c for c in layer['cand'] if c[0]]
        moved.append(dict(layer, cand=[km.NO_CANDIDATE, valid[0] if valid else km.NO_CANDIDATE]))
    return moved


def swapped(layers):
    return [dict(layer, cand=[layer['cand'][1], layer['cand'][0]]) if all(c[0] for c in layer['cand']) else layer
            for layer in layers]


def source_roads(part):
    """part: a top-level case, or CASE/b for the roads of its configuration B."""
    case, _, configuration = part.partition('/')
    rng = random.Random(f'ksf-{case}')
    source = gen_cases.CASES[case](rng)
    writes = source['writes']
    if configuration == 'b':
        writes = writes + source['writes_b']
    result = km.run(writes, source['beats'])
    return [road for _, road in result.seeds]


def tile_roads(rng, parts):
    """parts: (case, first, last, marks), marks being the road positions that start with a fence, a reset or a pulse."""
    words = []
    for case, first, last, mark in parts:
        roads = source_roads(case)[first:last]
        since = FIRST_ROADS
        for position, (seed, init, layers) in enumerate(roads):
            flags = mark.get(position)
            if flags:
                since = 0
            if since < FIRST_ROADS:
                layers = only_slot1(layers)
            elif rng.random() < SWAP_SHARE:
                layers = swapped(layers)
            since += 1
            kind, trk = ksf_arith.follow_road(seed, init, layers)
            word = road_beats(seed, init, layers) | trk << RECORD_AT | (kind == 'drop') << KIND_AT
            if flags == 'fence':
                word |= 1 << FENCE_AT
            elif flags == 'reset':
                word |= 1 << RESET_AT
            elif flags == 'pulse':
                word |= 1 << PULSE_AT
            words.append(word)
    return words


# a fence waits for an empty tile, since the tile keeps one copy of the constants
TILE_CASES = {
    'tile_stream': [('stalls', 0, 201, {0: 'fence'}), ('arith_limits', 0, 60, {0: 'fence'})],
    'tile_backpressure': [('random', 0, 324, {0: 'fence'})],
    'tile_core_reset': [('random', 200, 324, {0: 'fence', 40: 'reset', 80: 'reset', 100: 'pulse'})],
    'tile_hit_groups': [('stalls', 0, 16, {0: 'fence'}), ('hit_groups', 0, 96, {})],
    'tile_commit': [('commit', 0, 100, {0: 'fence'}), ('commit/b', 0, 100, {0: 'fence'})],
}


def generate(name, out):
    rng = random.Random(f'ksf-{name}')
    words = tile_roads(rng, TILE_CASES[name])
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    gen_cases.write_file(os.path.join(folder, 'roads.hex'), words, DIGITS)
    drops = sum(word >> KIND_AT & 1 for word in words)
    return f'{name}: {len(words)} roads, {len(words) - drops} tracks, {drops} drops'
