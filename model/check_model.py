import random
import sys
import traceback

import gen_cases
import ksf_arith
import ksf_model as km
import muons

END = km.KIND_END
HIT = km.KIND_HIT


def lane(kind, layer=0, wire=0, time=0, bx=0):
    return km.encode_lane(kind, layer, wire, time, bx)


def default_config():
    return km.Registers().apply(muons.config_writes(muons.default_constants())).config()


def hit_writer(lanes):
    writer = km.HitWriter(km.Counters())
    writer.beats(km.pack_beats(lanes))
    return writer


# drift times of zero and of half a cell (64 counts)
ON_WIRE = muons.T0
HALF_CELL = muons.T0 + 401


def centred_muon_lanes(bx):
    # x = 1344 + 128 k on x layer k and y = 3904 on every y layer: the track
    # passes wire 10 + k (x) or wire 30 (y) of each even layer and lies half
    # a cell below the same wire of each odd layer
    lanes = []
    for k in range(km.LAYERS):
        wire = 30 if k in km.Y_LAYERS else 10 + k
        lanes.append(lane(HIT, k, wire, HALF_CELL if k % 2 else ON_WIRE, bx))
    lanes.append(lane(END, bx=bx))
    return lanes


def check_centred_muon_road():
    config = default_config()
    writer = hit_writer(centred_muon_lanes(5))
    assert len(writer.closed) == 1
    crossing = writer.closed[0]
    seeds = km.form_seeds(crossing, config)

    # wire 21 of layer 11 lies half a cell beyond the track, so the seed
    # slope is 857 against 819
    assert seeds == [{'x0': 1344, 'tx': 857, 'bx': 5}], seeds

    seed, init, layers = km.build_road(seeds[0], crossing, config)
    assert init['y0'] == muons.Y0 + 3 * 1024
    assert init['c00'] == 28800 and init['c11'] == 23593, init
    assert (seed['c00'], km.signed(seed['c01'], 16), seed['c11']) == (11, -50, 14), seed
    for k, layer in zip(km.FOLLOWED_LAYERS, layers):
        wire = 30 if k in km.Y_LAYERS else 10 + k
        drift = 64 if k % 2 else 0
        assert layer['view'] == (1 if k in km.Y_LAYERS else 0)
        assert layer['cand'] == [(1, muons.wire_position(k, wire), drift), (0, 0, 0)], (k, layer['cand'])
        assert layer['dz'] == {1: 640, 2: 640, 3: 1920, 4: 640, 5: 1920, 6: 640, 7: 1920, 8: 640, 9: 1920, 10: 640}[k]
        assert layer['dz2'] == round(layer['dz'] ** 2 / 2048)
        assert layer['var'] == 41


def check_centred_muon_track():
    result = km.run(muons.config_writes(muons.default_constants()), km.pack_beats(centred_muon_lanes(5)))
    assert result.counts() == [0, 0, 0, 1, 1, 0], result.counts()
    (track,) = result.tracks
    x = km.signed(track, 18)
    tx = km.signed(track >> 18, 16)
    y = km.signed(track >> 34, 18)
    ty = km.signed(track >> 52, 16)
    assert abs(x - (1344 + 128 * 10)) <= 2, x
    assert abs(tx - 819) <= 4, tx
    assert abs(y - 3904) <= 2, y
    assert abs(ty) <= 4, ty
    assert track >> 80 & 7 == 6
    assert track >> 83 & 7 == 4
    assert track >> 86 & 0xFF == 5
    assert track >> 94 == 0


def check_staggered_offsets():
    config = default_config()
    assert [config.offset(k) for k in range(km.LAYERS)] == [64, 128] * 6
    assert muons.Y0 == 96 + 448


def check_tx_rounding():
    assert km.seed_tx(0, 596) == 0
    assert km.seed_tx(1, 596) == 1
    assert km.seed_tx(-1, 596) == -1
    assert km.seed_tx(-2, 256) == 0
    assert km.seed_tx(-3, 256) == -1
    assert km.seed_tx(100000, 65535) == 32767
    assert km.seed_tx(-100000, 65535) == -32768


def check_drift():
    assert km.drift_distance(99, 100, 655) == 0
    assert km.drift_distance(100, 100, 655) == 0
    assert km.drift_distance(500, 100, 655) == 63
    assert km.drift_distance(4095, 100, 655) == 255
    assert km.drift_distance(4095, 0, 0) == 0


def check_third_hit_dropped():
    lanes = [lane(HIT, 1, 8, 200, 7), lane(HIT, 1, 9, 201, 7), lane(HIT, 1, 10, 202, 7), lane(END, bx=7)]
    writer = hit_writer(lanes)
    assert writer.counters.values['HIT_DROPS'] == 1
    assert writer.closed[0].entries(1, 1) == [(0, 200), (1, 201)]


def check_fourth_hit_dropped():
    lanes = [lane(HIT, 4, w, 300 + w, 1) for w in (63, 60, 57, 56)] + [lane(END, bx=1)]
    writer = hit_writer(lanes)
    assert writer.counters.values['HIT_DROPS'] == 2
    assert writer.closed[0].entries(4, 7) == [(7, 363), (4, 360)]


def check_pair_in_one_beat():
    # count 0 before the beat keeps both, count 1 keeps lane 0 only
    lanes = [lane(HIT, 2, 16, 150, 3), lane(HIT, 2, 17, 151, 3)]
    lanes += [lane(HIT, 6, 40, 160, 3), lane(km.KIND_EMPTY)]
    lanes += [lane(HIT, 6, 41, 161, 3), lane(HIT, 6, 42, 162, 3)]
    lanes += [lane(END, bx=3)]
    writer = hit_writer(lanes)
    crossing = writer.closed[0]
    assert crossing.entries(2, 2) == [(0, 150), (1, 151)]
    assert crossing.entries(6, 5) == [(0, 160), (1, 161)]
    assert writer.counters.values['HIT_DROPS'] == 1


def word_store(beats):
    # the hit writer as the hardware does it: fill counts, and one masked
    # word write per lane, or one whole-word write for a same-group pair at
    # count 0
    memory = {}
    counts = {}
    drops = 0
    open_bx = None
    crossing = -1
    for beat in beats:
        lanes = [km.decode_lane(beat & 0xFFFFFFFF), km.decode_lane(beat >> 32)]
        writes = []
        for fields in lanes:
            if fields['kind'] in (0, 3) or fields['layer'] >= 12:
                continue
            if open_bx is not None and open_bx != fields['bx']:
                open_bx = None
            if open_bx is None:
                crossing += 1
                counts = {}
                open_bx = fields['bx']
            if fields['kind'] == END:
                open_bx = None
                continue
            key = (crossing, fields['layer'], fields['wire'] >> 3)
            entry = 1 << 15 | (fields['wire'] & 7) << 12 | fields['time']
            count = counts.get(key, 0)
            if count == 0:
                writes.append((key, entry, 0xFFFFFFFF))
            elif count == 1:
                writes.append((key, entry << 16, 0xFFFF0000))
            else:
                drops += 1
            counts[key] = min(count + 1, 2)
        if len(writes) == 2 and writes[0][0] == writes[1][0] and writes[0][2] == 0xFFFFFFFF:
            writes = [(writes[0][0], writes[0][1] | writes[1][1], 0xFFFFFFFF)]
        for key, data, mask in writes:
            memory[key] = memory.get(key, 0) & ~mask | data & mask
    return memory, drops


def check_word_store_matches():
    rng = random.Random(1)
    for _ in range(200):
        lanes = []
        for _ in range(rng.randrange(1, 40)):
            kind = rng.choice((HIT, HIT, HIT, HIT, END, 0, 3))
            lanes.append(lane(kind, rng.choice((1, 1, 2, 12)), rng.randrange(20), rng.randrange(4096), rng.randrange(3)))
        beats = km.pack_beats(lanes)
        writer = km.HitWriter(km.Counters())
        writer.beats(beats)
        crossings = writer.closed + ([writer.open] if writer.open else [])
        memory, drops = word_store(beats)
        assert drops == writer.counters.values['HIT_DROPS']
        for index, crossing in enumerate(crossings):
            for (layer, group), entries in crossing.words.items():
                word = memory[index, layer, group]
                decoded = [(word >> 16 * i & 0xFFFF) for i in range(2)]
                expected = [1 << 15 | w << 12 | t for w, t in entries] + [0] * (2 - len(entries))
                assert decoded == expected, (decoded, expected)


def check_empty_crossing():
    config = default_config()
    writer = hit_writer([lane(END, bx=9)])
    assert len(writer.closed) == 1
    assert km.form_seeds(writer.closed[0], config) == []
    result = km.run(muons.config_writes(muons.default_constants()), km.pack_beats([lane(END, bx=9)]))
    assert result.counts() == [0, 0, 0, 0, 0, 0]


def check_window():
    config = default_config()
    window = config.get('WINDOW')
    x0 = config.wire_position(0, 0)
    inside = max(n for n in range(64) if config.wire_position(11, n) - x0 <= window)
    lanes = [lane(HIT, 0, 0, 100, 2), lane(HIT, 11, inside, 100, 2), lane(HIT, 11, inside + 1, 100, 2), lane(END, bx=2)]
    writer = hit_writer(lanes)
    seeds = km.form_seeds(writer.closed[0], config)
    assert [s['x0'] for s in seeds] == [64]
    assert seeds[0]['tx'] == km.seed_tx(config.wire_position(11, inside) - x0, config.get('INV_LEVER'))


def check_seed_order():
    config = default_config()
    lanes = [lane(HIT, 0, w, 100, 4) for w in (20, 12, 13)]
    lanes += [lane(HIT, 11, w, 100, 4) for w in (22, 15, 14)]
    lanes += [lane(END, bx=4)]
    writer = hit_writer(lanes)
    pairs = [(s['x0'], s['tx']) for s in km.form_seeds(writer.closed[0], config)]
    expected = []
    for w0 in (12, 13, 20):
        for w11 in (15, 14, 22):
            x0 = config.wire_position(0, w0)
            dx = config.wire_position(11, w11) - x0
            if abs(dx) <= config.get('WINDOW'):
                expected.append((x0, km.seed_tx(dx, config.get('INV_LEVER'))))
    assert len(expected) == 9
    assert pairs == expected, pairs


def check_crossing_rules():
    lanes = [
        lane(HIT, 1, 0, 100, 10),
        lane(HIT, 2, 0, 100, 11),
        lane(END, bx=12),
        lane(END, bx=13),
        lane(km.KIND_ILLEGAL, 3, 3, 3, 14),
        lane(HIT, 12, 0, 100, 14),
        lane(END, 15, 0, 0, 14),
        lane(HIT, 1, 5, 100, 14),
        lane(END, 5, 9, 9, 14),
    ]
    writer = hit_writer(lanes)
    values = writer.counters.values
    assert [c.bx for c in writer.closed] == [10, 11, 12, 13, 14]
    assert values['MISSING_END'] == 2
    assert values['ILLEGAL'] == 3
    assert writer.open is None
    assert writer.closed[1].words == {(2, 0): [(0, 100)]}
    assert writer.closed[2].words == {}


def check_open_crossing_at_end():
    writer = hit_writer([lane(HIT, 0, 0, 100, 1), lane(HIT, 11, 0, 100, 1)])
    assert writer.closed == []
    assert writer.open.bx == 1


def check_neighbour_group():
    config = default_config()
    # xp = 1064 on layer 2 (offset 64) gives pw = 1000, 24 u below the upper
    # boundary of group 0, so group 1 is read too
    lanes = [lane(HIT, 2, w, 100 + w, 0) for w in (7, 6, 8, 15)] + [lane(END, bx=0)]
    crossing = hit_writer(lanes).closed[0]
    cands = km.x_candidates(crossing, config, 2, 1064, 0)
    assert cands == [
        (1, 64 + 128 * 8, km.drift_distance(108, 100, 655)),
        (1, 64 + 128 * 7, km.drift_distance(107, 100, 655)),
    ], cands
    assert km.road_groups(1000) == [0, 1]

    # the same xp on layer 1 (offset 128) gives pw = 936, so wire 7 is nearest
    lanes = [lane(HIT, 1, w, 100 + w, 0) for w in (7, 6, 8, 15)] + [lane(END, bx=0)]
    crossing = hit_writer(lanes).closed[0]
    cands = km.x_candidates(crossing, config, 1, 1064, 0)
    assert [c[1] for c in cands] == [128 + 128 * 7, 128 + 128 * 8], cands


def check_road_groups():
    assert km.road_groups(1024) == [1, 0]
    assert km.road_groups(1151) == [1, 0]
    assert km.road_groups(1152) == [1]
    assert km.road_groups(1919) == [1]
    assert km.road_groups(1920) == [1, 2]
    assert km.road_groups(-500) == [0]
    assert km.road_groups(9000) == [7]
    assert km.road_groups(7100) == [6, 7]


def check_tie_order():
    config = default_config()
    # wires 8 and 7 of layer 6 lie 64 u either side of xp, so the primary
    # group (wire 7) wins
    lanes = [lane(HIT, 6, 8, 100, 0), lane(HIT, 6, 7, 100, 0), lane(END, bx=0)]
    crossing = hit_writer(lanes).closed[0]
    assert km.road_groups(960) == [0, 1]
    cands = km.x_candidates(crossing, config, 6, 1024, 0)
    assert [c[1] for c in cands] == [64 + 128 * 7, 64 + 128 * 8]

    # wires 7 and 5 lie 128 u either side of xp in one group, so entry 0 (wire 7) wins
    lanes = [lane(HIT, 2, 7, 100, 0), lane(HIT, 2, 5, 100, 0), lane(END, bx=0)]
    crossing = hit_writer(lanes).closed[0]
    cands = km.x_candidates(crossing, config, 2, 64 + 128 * 6, 0)
    assert [c[1] for c in cands] == [64 + 128 * 7, 64 + 128 * 5]


def check_y_group():
    config = default_config()
    lanes = [lane(HIT, 3, 40, 100, 0), lane(HIT, 4, 41, 100, 0), lane(HIT, 7, 10, 100, 0), lane(HIT, 8, 11, 100, 0)]
    lanes += [lane(END, bx=0)]
    crossing = hit_writer(lanes).closed[0]
    assert km.y_group(crossing, config) == 1
    lanes.insert(0, lane(HIT, 8, 45, 100, 0))
    crossing = hit_writer(lanes).closed[0]
    assert km.y_group(crossing, config) == 5
    crossing = hit_writer([lane(HIT, 1, 0, 100, 0), lane(END, bx=0)]).closed[0]
    assert km.y_group(crossing, config) == config.get('Y_ROAD')


def check_commit():
    registers = km.Registers()
    registers.write(km.register_address('WINDOW'), 77)
    assert registers.config().get('WINDOW') == 0
    registers.write(km.ADDR_CTRL, km.CTRL_COMMIT)
    assert registers.config().get('WINDOW') == 77
    registers.write(km.register_address('OFFSET', 3), 0x3FFFF)
    registers.write(km.ADDR_CTRL, km.CTRL_COMMIT | km.CTRL_ENABLE)
    assert registers.config().get('OFFSET', 3) == -1


def check_counters():
    counters = km.Counters()
    counters.count('HIT_DROPS', 0x1FFFF)
    counters.count('SEEDS', 0x10001)
    assert counters.values['HIT_DROPS'] == 0xFFFF
    assert counters.values['SEEDS'] == 1


def check_arith_limits_reach():
    case = gen_cases.case_arith_limits(random.Random('ksf-arith_limits'))
    result = km.run(case['writes'], case['beats'])
    txs = {seed['tx'] for seed, _ in result.seeds}
    assert {32767, -32768} <= txs
    roads = [road for _, road in result.seeds]
    assert any(init['y0'] == 131071 for _, init, _ in roads)
    distances = {c[2] for _, _, layers in roads for layer in layers for c in layer['cand'] if c[0]}
    assert {0, 255} <= distances
    assert any(not layer['cand'][0][0] for _, _, layers in roads for layer in layers)
    tracks = [ksf_arith.unpack_track(trk) for _, trk in result.records]
    assert any(t['chi2'] == 4095 for t in tracks)
    assert {131071, -131072} & {t['x'] for t in tracks}
    assert {'track', 'drop'} == {kind for kind, _ in result.records}


CHECKS = [value for name, value in sorted(globals().items()) if name.startswith('check_')]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
        except Exception:
            failed += 1
            print(f'FAIL {check.__name__}')
            traceback.print_exc()
    print(f'model: {len(CHECKS) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
