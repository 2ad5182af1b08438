import ksf_arith

LAYERS = 12
X_LAYERS = (0, 1, 2, 5, 6, 9, 10, 11)
Y_LAYERS = (3, 4, 7, 8)
FOLLOWED_LAYERS = range(1, 11)

KIND_EMPTY = 0
KIND_HIT = 1
KIND_END = 2
KIND_ILLEGAL = 3

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_TILE_OFF = 0x00C
ADDR_COUNTERS = 0x010
ID_VALUE = 0x4B534601
CTRL_ENABLE = 0x1
CTRL_COMMIT = 0x2

TILES = 4
ALL_TILES = (1 << TILES) - 1

GLOBAL_REGISTERS = {
    'WINDOW': (0x040, 18),
    'INV_LEVER': (0x044, 16),
    'VDRIFT': (0x048, 16),
    'Y_ROAD': (0x04C, 3),
    'Y0': (0x050, 18),
    'TY0': (0x054, 16),
    'SEED_C00X': (0x058, 16),
    'SEED_C01X': (0x05C, 16),
    'SEED_C11X': (0x060, 16),
    'SEED_C00Y': (0x064, 16),
    'SEED_C01Y': (0x068, 16),
    'SEED_C11Y': (0x06C, 16),
    'CHI2_MAX': (0x070, 12),
    'MIN_HITS': (0x074, 4),
}

LAYER_REGISTERS = {
    'OFFSET': (0x00, 18),
    'ZREL': (0x04, 16),
    'DZ': (0x08, 16),
    'DZ2': (0x0C, 16),
    'VAR': (0x10, 16),
    'CUT': (0x14, 12),
    'T0': (0x18, 12),
}

SIGNED_REGISTERS = ('Y0', 'TY0', 'OFFSET')

COUNTER_NAMES = ('HIT_DROPS', 'MISSING_END', 'ILLEGAL', 'SEEDS', 'TRACKS', 'DROPS')
SATURATING_COUNTERS = ('HIT_DROPS', 'MISSING_END', 'ILLEGAL')


def layer_address(name, k):
    return 0x100 + 0x20 * k + LAYER_REGISTERS[name][0]


def register_address(name, k=None):
    if k is None:
        return GLOBAL_REGISTERS[name][0]
    return layer_address(name, k)


def staged_address_map():
    table = {}
    for name, (address, width) in GLOBAL_REGISTERS.items():
        table[address] = (name, None, width)
    for k in range(LAYERS):
        for name, (offset, width) in LAYER_REGISTERS.items():
            table[0x100 + 0x20 * k + offset] = (name, k, width)
    return table


STAGED = staged_address_map()
COUNTER_ADDRESSES = {ADDR_COUNTERS + 4 * i: name for i, name in enumerate(COUNTER_NAMES)}
CORE_ADDRESSES = (ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_TILE_OFF)


def access_error(address):
    # apb_slverr: an address off the map or not a multiple of 4
    if address & 3:
        return True
    return not (address in CORE_ADDRESSES or address in COUNTER_ADDRESSES or address in STAGED)


def in_service(tile_off):
    return [k for k in range(TILES) if not tile_off >> k & 1]


def choose_tile(free, seen, tile_off):
    """Feeder's choice: the tile in service with the most free road buffers, lowest index on ties."""
    best = None
    for k in in_service(tile_off):
        if seen[k] and free[k] > 0 and (best is None or free[k] > free[best]):
            best = k
    return best


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def encode_lane(kind, layer=0, wire=0, time=0, bx=0):
    return (kind & 3) | (layer & 15) << 2 | (wire & 63) << 6 | (time & 0xFFF) << 12 | (bx & 0xFF) << 24


def decode_lane(lane):
    return {
        'kind': lane & 3,
        'layer': lane >> 2 & 15,
        'wire': lane >> 6 & 63,
        'time': lane >> 12 & 0xFFF,
        'bx': lane >> 24 & 0xFF,
    }


def pack_beats(lanes):
    if len(lanes) % 2:
        lanes = lanes + [encode_lane(KIND_EMPTY)]
    return [lanes[i] | lanes[i + 1] << 32 for i in range(0, len(lanes), 2)]


class Registers:
    """Staged and active copies of the constant registers, as APB writes leave them."""

    def __init__(self):
        self.staged = {address: 0 for address in STAGED}
        self.active = dict(self.staged)
        self.enable = 0
        self.tile_off = 0

    def write(self, address, data):
        if address in STAGED:
            width = STAGED[address][2]
            self.staged[address] = data & ((1 << width) - 1)
        elif address == ADDR_CTRL:
            self.enable = data & CTRL_ENABLE
            if data & CTRL_COMMIT:
                self.active = dict(self.staged)
        elif address == ADDR_TILE_OFF:
            # written directly, never staged or committed
            self.tile_off = data & ALL_TILES

    def read(self, address, counters=None):
        """Read data with the model idle: no commit pending, nothing in flight, every tile seen."""
        if access_error(address):
            return 0
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CTRL:
            return self.enable
        if address == ADDR_STATUS:
            return ALL_TILES << 2 | 0x2
        if address == ADDR_TILE_OFF:
            return self.tile_off
        if address in COUNTER_ADDRESSES:
            return counters.values[COUNTER_ADDRESSES[address]] if counters else 0
        return self.staged[address]

    def apply(self, writes):
        for address, data in writes:
            self.write(address, data)
        return self

    def config(self):
        return Config(self.active)


class Config:
    def __init__(self, values):
        self.values = dict(values)

    def get(self, name, k=None):
        address = register_address(name, k)
        value = self.values[address]
        if name in SIGNED_REGISTERS:
            width = STAGED[address][2]
            value = signed(value, width)
        return value

    def offset(self, k):
        return self.get('OFFSET', k)

    def wire_position(self, k, wire):
        return signed(self.offset(k) + 128 * wire, 18)


class Crossing:
    def __init__(self, bx):
        self.bx = bx
        self.words = {}
        self.closing_beat = None

    def written(self, layer, group):
        return (layer, group) in self.words

    def entries(self, layer, group):
        return self.words.get((layer, group), [])


class Counters:
    def __init__(self):
        self.values = {name: 0 for name in COUNTER_NAMES}

    def count(self, name, amount=1):
        value = self.values[name] + amount
        if name in SATURATING_COUNTERS:
            value = min(value, 0xFFFF)
        else:
            value &= 0xFFFF
        self.values[name] = value

    def words(self):
        return [self.values[name] for name in COUNTER_NAMES]


class HitWriter:
    def __init__(self, counters):
        self.counters = counters
        self.open = None
        self.closed = []
        self.beat = 0

    def open_crossing(self, bx):
        self.open = Crossing(bx)

    def close_crossing(self):
        # beats are numbered from 1 as in hits.hex, 0 for lanes given alone
        self.open.closing_beat = self.beat
        self.closed.append(self.open)
        self.open = None

    def store(self, layer, wire, time):
        group = wire >> 3
        entries = self.open.words.setdefault((layer, group), [])
        if len(entries) == 2:
            self.counters.count('HIT_DROPS')
            return
        entries.append((wire & 7, time))

    def lane(self, lane):
        fields = decode_lane(lane)
        kind = fields['kind']
        bx = fields['bx']
        if kind == KIND_EMPTY:
            return
        if kind == KIND_ILLEGAL or fields['layer'] >= LAYERS:
            self.counters.count('ILLEGAL')
            return

        # crossing bookkeeping
        if self.open is not None and self.open.bx != bx:
            self.close_crossing()
            self.counters.count('MISSING_END')
        if self.open is None:
            self.open_crossing(bx)
        if kind == KIND_END:
            self.close_crossing()
            return

        self.store(fields['layer'], fields['wire'], fields['time'])

    def beats(self, beats):
        for beat in beats:
            self.beat += 1
            self.lane(beat & 0xFFFFFFFF)
            self.lane(beat >> 32 & 0xFFFFFFFF)


def seed_tx(dx, inv_lever):
    return saturate((dx * inv_lever + 512) >> 10, 16)


def form_seeds(crossing, config):
    window = config.get('WINDOW')
    inv_lever = config.get('INV_LEVER')
    seeds = []
    for group0 in range(8):
        for wire0, _ in crossing.entries(0, group0):
            x0 = config.wire_position(0, group0 * 8 + wire0)
            for group11 in range(8):
                for wire11, _ in crossing.entries(11, group11):
                    x11 = config.wire_position(11, group11 * 8 + wire11)
                    dx = x11 - x0
                    if abs(dx) <= window:
                        seeds.append({'x0': x0, 'tx': seed_tx(dx, inv_lever), 'bx': crossing.bx})
    return seeds


def drift_distance(time, t0, vdrift):
    dt = time - t0
    if dt < 0:
        return 0
    return min(255, dt * vdrift >> 12)


def predicted_position(x0, tx, zrel):
    return x0 + ((tx * zrel + 2048) >> 12)


def road_groups(pw):
    wire = min(63, max(0, pw >> 7))
    primary = wire >> 3
    groups = [primary]
    if primary > 0 and pw - 1024 * primary < 128:
        groups.append(primary - 1)
    if primary < 7 and 1024 * (primary + 1) - pw <= 128:
        groups.append(primary + 1)
    return groups


def candidate(config, k, group, entry):
    wire, time = entry
    w = config.wire_position(k, group * 8 + wire)
    d = drift_distance(time, config.get('T0', k), config.get('VDRIFT'))
    return (1, w, d)


NO_CANDIDATE = (0, 0, 0)


def x_candidates(crossing, config, k, x0, tx):
    xp = predicted_position(x0, tx, config.get('ZREL', k))
    pw = xp - config.offset(k)
    found = []
    for group in road_groups(pw):
        for entry in crossing.entries(k, group):
            found.append(candidate(config, k, group, entry))
    found.sort(key=lambda c: abs(c[1] - xp))
    chosen = found[:2]
    return chosen + [NO_CANDIDATE] * (2 - len(chosen))


def y_group(crossing, config):
    layers_hit = [sum(crossing.written(k, g) for k in Y_LAYERS) for g in range(8)]
    best = max(layers_hit)
    if best == 0:
        return config.get('Y_ROAD')
    return layers_hit.index(best)


def y_candidates(crossing, config, k, group):
    chosen = [candidate(config, k, group, entry) for entry in crossing.entries(k, group)]
    return chosen + [NO_CANDIDATE] * (2 - len(chosen))


def build_road(seed, crossing, config):
    """Return the seed, init and layer records that the feeder sends for one seed."""
    seed_fields = {
        'x0': seed['x0'],
        'tx': seed['tx'],
        'bx': seed['bx'],
        'c00': config.get('SEED_C00X'),
        'c01': config.get('SEED_C01X'),
        'c11': config.get('SEED_C11X'),
    }
    group = y_group(crossing, config)
    init_fields = {
        'y0': saturate(config.get('Y0') + 1024 * group, 18),
        'ty0': config.get('TY0'),
        'c00': config.get('SEED_C00Y'),
        'c01': config.get('SEED_C01Y'),
        'c11': config.get('SEED_C11Y'),
        'chi2_max': config.get('CHI2_MAX'),
        'min_hits': config.get('MIN_HITS'),
    }
    layers = []
    for k in FOLLOWED_LAYERS:
        if k in Y_LAYERS:
            view = 1
            cands = y_candidates(crossing, config, k, group)
        else:
            view = 0
            cands = x_candidates(crossing, config, k, seed['x0'], seed['tx'])
        layers.append({
            'view': view,
            'cand': cands,
            'dz': config.get('DZ', k),
            'dz2': config.get('DZ2', k),
            'var': config.get('VAR', k),
            'cut': config.get('CUT', k),
        })
    return seed_fields, init_fields, layers


class Result:
    def __init__(self):
        self.counters = Counters()
        self.crossings = []
        self.seeds = []
        self.records = []
        self.closing_beats = []
        self.queued = []

    @property
    def tracks(self):
        return sorted(trk for kind, trk in self.records if kind == 'track')

    @property
    def track_closings(self):
        """Each track with the beat that closed its crossing, in the order of tracks."""
        pairs = zip(self.records, self.closing_beats)
        return sorted((trk, beat) for (kind, trk), beat in pairs if kind == 'track')

    def counts(self):
        return self.counters.words()


def run(writes, beats):
    """Expected records and counters of a case: APB writes applied first, then every beat."""
    registers = Registers().apply(writes)
    config = registers.config()
    result = Result()
    writer = HitWriter(result.counters)
    writer.beats(beats)
    result.crossings = writer.closed

    # Which tiles are in service changes no record, only field [95:94]. With
    # every tile out no seed is dispatched and every seed stays queued.
    dispatch = bool(in_service(registers.tile_off))
    for crossing in writer.closed:
        for seed in form_seeds(crossing, config):
            result.counters.count('SEEDS')
            if not dispatch:
                result.queued.append(seed)
                continue
            road = build_road(seed, crossing, config)
            kind, trk = ksf_arith.follow_road(*road)
            assert kind in ('track', 'drop')
            assert 0 <= trk < 1 << 94
            if kind == 'track':
                result.counters.count('TRACKS')
            else:
                result.counters.count('DROPS')
            result.seeds.append((seed, road))
            result.records.append((kind, trk))
            result.closing_beats.append(crossing.closing_beat)
    return result
