import math

import ksf_arith
import ksf_model as km

# default geometry in position counts (1/32 mm): layers 20 mm apart, wire n
# of layer k at OFFSET_k + 128 n
COUNTS_PER_MM = 32
LAYER_SPACING = 640
WIRE_PITCH = 128
LEVER = 11 * LAYER_SPACING
INV_LEVER = round(4096 * 1024 / LEVER)

# odd layers are shifted by half a cell, so the mirror image of a track on
# the wrong side of its wires does not line up from layer to layer
EVEN_OFFSET = 64
ODD_OFFSET = EVEN_OFFSET + WIRE_PITCH // 2

# drift: 400 time counts cover a half cell (64 counts) after t0 = 100
T0 = 100
HALF_CELL_TIME = 400
VDRIFT = 655

# muons from the interaction region stay within abs(tx) <= 0.2, and the
# window passes pairs up to abs(tx) = 0.25, a quarter of the slope range
# of abs(tx) <= 1 that the chamber accepts
MAX_TX = 0.2
MAX_TY = 0.1
WINDOW = LEVER // 4

# 0.2 mm resolution and 98% efficiency in every layer
RESOLUTION = 0.2 * COUNTS_PER_MM
EFFICIENCY = 0.98

Y_ROAD = 3
MIN_HITS = 6

# seed x from the wire positions of layers 0 and 11, each uniform over a
# 4 mm cell; y starts at a group centre with a wide programmed covariance
X_SIGMA = WIRE_PITCH / math.sqrt(12)
Y_SIGMA = 60 * COUNTS_PER_MM
TY_SIGMA = 0.3

# chi-square limits, loose enough that good muons are tracks
LAYER_CHI2 = 25.0
TRACK_CHI2 = 100.0


def seed_constants():
    x_variance = X_SIGMA ** 2
    return {
        'SEED_C00X': ksf_arith.c00_field(x_variance),
        'SEED_C01X': ksf_arith.c01_field(-x_variance / LEVER),
        'SEED_C11X': ksf_arith.c11_field(2 * x_variance / LEVER ** 2),
        'SEED_C00Y': ksf_arith.c00_field(Y_SIGMA ** 2),
        'SEED_C01Y': 0,
        'SEED_C11Y': ksf_arith.c11_field(TY_SIGMA ** 2),
        'CHI2_MAX': ksf_arith.chi2_field(TRACK_CHI2),
    }


def wire_offset(k):
    return ODD_OFFSET if k % 2 else EVEN_OFFSET


def wire_position(k, wire):
    return wire_offset(k) + WIRE_PITCH * wire


# y of the centre of group 0, averaged over the y layers
Y0 = sum(wire_offset(k) for k in km.Y_LAYERS) // len(km.Y_LAYERS) + (WIRE_PITCH * 7) // 2

# the outermost wires of every layer bound the chamber
CHAMBER_LOW = max(wire_offset(k) for k in range(km.LAYERS))
CHAMBER_HIGH = min(wire_position(k, 63) for k in range(km.LAYERS))


def layer_z(k):
    return LAYER_SPACING * k


def previous_of_view(k):
    view = km.Y_LAYERS if k in km.Y_LAYERS else km.X_LAYERS
    earlier = [j for j in view if j < k]
    return earlier[-1] if earlier else 0


def layer_dz(k):
    return layer_z(k) - layer_z(previous_of_view(k))


class Geometry:
    """Layer positions z_k and wire offsets of a chamber, in position counts."""

    def __init__(self, z, offsets):
        self.z = list(z)
        self.offsets = list(offsets)

    @property
    def lever(self):
        return self.z[11] - self.z[0]

    def dz(self, k):
        return self.z[k] - self.z[previous_of_view(k)]

    def wire_position(self, k, wire):
        return self.offsets[k] + WIRE_PITCH * wire

    def bounds(self, view):
        low = max(self.offsets[k] for k in view)
        high = min(self.wire_position(k, 63) for k in view)
        return low, high

    def y0(self):
        return sum(self.offsets[k] for k in km.Y_LAYERS) // len(km.Y_LAYERS) + (WIRE_PITCH * 7) // 2


DEFAULT_GEOMETRY = Geometry([layer_z(k) for k in range(km.LAYERS)], [wire_offset(k) for k in range(km.LAYERS)])


class Muon:
    def __init__(self, x0, tx, y0, ty):
        self.x0 = x0
        self.tx = tx
        self.y0 = y0
        self.ty = ty

    def position(self, k, geometry=DEFAULT_GEOMETRY):
        z = geometry.z[k]
        if k in km.Y_LAYERS:
            return self.y0 + self.ty * z
        return self.x0 + self.tx * z

    def __repr__(self):
        return f'Muon(x0={self.x0:.1f}, tx={self.tx:.4f}, y0={self.y0:.1f}, ty={self.ty:.4f})'


def random_muon(rng, max_tx=MAX_TX, max_ty=MAX_TY):
    # the muon stays inside the outer wires on every layer
    tx = rng.uniform(-max_tx, max_tx)
    ty = rng.uniform(-max_ty, max_ty)
    low = CHAMBER_LOW
    high = CHAMBER_HIGH
    x0 = rng.uniform(low + max(0.0, -tx * LEVER), high - max(0.0, tx * LEVER))
    y0 = rng.uniform(low + max(0.0, -ty * LEVER), high - max(0.0, ty * LEVER))
    return Muon(x0, tx, y0, ty)


def drift_time(distance):
    return T0 + distance * 4096 / VDRIFT


def layer_hit(k, position, rng, resolution=RESOLUTION, geometry=DEFAULT_GEOMETRY):
    wire = round((position - geometry.offsets[k]) / WIRE_PITCH)
    if wire < 0 or wire > 63:
        return None
    distance = abs(position - geometry.wire_position(k, wire))
    distance = max(0.0, distance + rng.gauss(0.0, resolution))
    time = min(4095, round(drift_time(distance)))
    return (k, wire, time)


def muon_hits(muon, rng, efficiency=EFFICIENCY, layers=range(km.LAYERS), resolution=RESOLUTION,
              geometry=DEFAULT_GEOMETRY):
    hits = []
    for k in layers:
        if rng.random() >= efficiency:
            continue
        hit = layer_hit(k, muon.position(k, geometry), rng, resolution, geometry)
        if hit is not None:
            hits.append(hit)
    return hits


def noise_hits(rng, mean):
    # poisson count by inversion, fine for small means
    count = 0
    limit = math.exp(-mean)
    product = rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return [(rng.randrange(km.LAYERS), rng.randrange(64), rng.randrange(T0, T0 + HALF_CELL_TIME)) for _ in range(count)]


def crossing_lanes(bx, hits, end=True):
    lanes = [km.encode_lane(km.KIND_HIT, k, wire, time, bx) for k, wire, time in hits]
    if end:
        lanes.append(km.encode_lane(km.KIND_END, 0, 0, 0, bx))
    return lanes


def default_constants(geometry=DEFAULT_GEOMETRY):
    constants = {
        'WINDOW': geometry.lever // 4,
        'INV_LEVER': round(4096 * 1024 / geometry.lever),
        'VDRIFT': VDRIFT,
        'Y_ROAD': Y_ROAD,
        'Y0': geometry.y0(),
        'TY0': 0,
        'MIN_HITS': MIN_HITS,
    }
    constants.update(seed_constants())
    for k in range(km.LAYERS):
        constants['OFFSET', k] = geometry.offsets[k]
        if k in km.FOLLOWED_LAYERS:
            constants['ZREL', k] = geometry.z[k]
            constants['DZ', k] = geometry.dz(k)
            constants['DZ2', k] = ksf_arith.dz2_field(geometry.dz(k))
            constants['VAR', k] = ksf_arith.var_field(RESOLUTION)
            constants['CUT', k] = ksf_arith.chi2_field(LAYER_CHI2)
            constants['T0', k] = T0
    return constants


def config_writes(constants, base=None):
    # against a base, only the registers that differ from it are written
    base = base or {}
    writes = []
    for key, value in constants.items():
        name, k = key if isinstance(key, tuple) else (key, None)
        if value == base.get(key, 0):
            continue
        address = km.register_address(name, k)
        width = km.STAGED[address][2]
        writes.append((address, value & ((1 << width) - 1)))
    for key in base:
        if key not in constants and base[key] != 0:
            name, k = key if isinstance(key, tuple) else (key, None)
            writes.append((km.register_address(name, k), 0))
    writes.append((km.ADDR_CTRL, km.CTRL_COMMIT))
    return writes
