import math

# CONSTANTS
GRID_COLUMNS = 19
GRID_ROWS = 12
GRID_POINTS = GRID_COLUMNS * GRID_ROWS
K36 = 119304647
SCALE_LIMITS = (83886080, 100663296, 117440512)
BLEND = (0, 1, 2, 4)
OUTSIDE = (256, 2048, 2048, 0)
TILE_TEXELS = 64
TILE_WORDS = 16

# The position is rounded to the nearest 1/64 texel. div36 comes out a few units
# low, so a truncated position of an exact grid would land 1/64 texel short.
POSITION_ROUND = 1 << 19


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def div36(value):
    return ((value >> 28) * K36) >> 32


def step_for(size):
    return ((1 << 25) // size + 1) >> 1


# CONFIGURATION
class Config:
    def __init__(self, width, lines, pw, ph, interlace, src_w, src_h):
        self.width = width
        self.lines = lines
        self.pw = pw
        self.ph = ph
        self.ustep = step_for(pw)
        self.vstep = step_for(ph)
        self.interlace = interlace
        self.src_w = src_w
        self.src_h = src_h


class Field:
    def __init__(self, parity, grid, seed):
        self.parity = parity
        self.grid = grid
        self.seed = seed


class Grid:
    def __init__(self, x, y):
        assert len(x) == GRID_POINTS and len(y) == GRID_POINTS
        self.x = x
        self.y = y


def grid_from_mapping(mapping, pw, ph):
    x = []
    y = []
    for r in range(GRID_ROWS):
        for c in range(GRID_COLUMNS):
            sx, sy = mapping((c - 1) * pw, (r - 1) * ph)
            x.append(math.floor(sx * 64 + 0.5))
            y.append(math.floor(sy * 64 + 0.5))
    return Grid(x, y)


def frame_row(config, line, parity):
    if config.interlace:
        return 2 * line + parity
    return line


# SPLINE ARITHMETIC
def field_constants(ustep):
    h1 = ustep
    h2 = (h1 * h1) >> 16
    h3 = (h2 * h1) >> 24
    return h1, h2, h3


def line_setup(config, grid, row, columns):
    j, rr = divmod(row, config.ph)
    vstep = config.vstep
    t = min((rr * vstep) >> 8, 65535)
    t2 = (t * t) >> 16
    t3 = (t2 * t) >> 16
    basis = (65536 - 3 * t + 3 * t2 - t3,
             262144 - 6 * t2 + 3 * t3,
             65536 + 3 * t + 3 * t2 - 3 * t3,
             t3)
    slope = (-196608 + 6 * t - 3 * t2,
             -12 * t + 9 * t2,
             196608 + 6 * t - 9 * t2,
             3 * t2)

    sets = ([], [], [], [])
    for c in range(columns):
        for axis, values in enumerate((grid.x, grid.y)):
            g = [values[GRID_COLUMNS * (j + k) + c] for k in range(4)]
            position = sum(basis[k] * g[k] for k in range(4))
            derivative = ((sum(slope[k] * g[k] for k in range(4)) >> 8) * vstep) >> 16
            sets[axis].append(position)
            sets[2 + axis].append(derivative)
    return sets


def patch_setup(c, h):
    c0, c1, c2, c3 = c
    h1, h2, h3 = h
    a0 = c0 + 4 * c1 + c2
    a1 = 3 * (c2 - c0)
    a2 = 3 * (c0 + c2) - 6 * c1
    a3 = 3 * (c1 - c2) + c3 - c0
    f3 = div36(6 * a3 * h3)
    forward = [div36(a0 << 32),
               div36(a1 * h1 * 256 + a2 * h2 + a3 * h3),
               div36(2 * a2 * h2 + 6 * a3 * h3),
               f3]
    derivative = [div36(a1 * h1 * 256),
                  div36(2 * a2 * h2 + 3 * a3 * h3),
                  f3]
    return [wrap(v, 48) for v in forward], [wrap(v, 48) for v in derivative]


def scale_code(scale):
    for code, limit in enumerate(SCALE_LIMITS):
        if scale < limit:
            return code
    return 3


def line_positions(config, grid, line, parity, h=None):
    """Source positions of one output line as (X, Y, qx, qy)."""
    if h is None:
        h = field_constants(config.ustep)
    row = frame_row(config, line, parity)
    patches = (config.width - 1) // config.pw + 1
    assert row // config.ph + 3 < GRID_ROWS and patches + 2 < GRID_COLUMNS
    sets = line_setup(config, grid, row, patches + 3)
    vertical_factor = 2 if config.interlace else 1

    out = []
    for px in range(config.width):
        i, p = divmod(px, config.pw)

        # PATCH SET-UP
        if p == 0:
            fx, ux = patch_setup(sets[0][i:i + 4], h)
            fy, uy = patch_setup(sets[1][i:i + 4], h)
            fdx, _ = patch_setup(sets[2][i:i + 4], h)
            fdy, _ = patch_setup(sets[3][i:i + 4], h)

        # PIXEL
        x = wrap((fx[0] + POSITION_ROUND) >> 20, 24)
        y = wrap((fy[0] + POSITION_ROUND) >> 20, 24)
        xv = fdx[0] * vertical_factor
        yv = fdy[0] * vertical_factor
        qx = scale_code(max(abs(ux[0]), abs(xv)))
        qy = scale_code(max(abs(uy[0]), abs(yv)))
        out.append((x, y, qx, qy))

        # NEWTON STEP
        for f in (fx, fy, fdx, fdy):
            f[0] = wrap(f[0] + f[1], 48)
            f[1] = wrap(f[1] + f[2], 48)
            f[2] = wrap(f[2] + f[3], 48)
        for u in (ux, uy):
            u[0] = wrap(u[0] + u[1], 48)
            u[1] = wrap(u[1] + u[2], 48)
    return out


# FOOTPRINT WEIGHTS
def weights(phase, code):
    linear = (0, 128 - 2 * phase, 2 * phase)
    tent = ((64 - phase) >> 1, (128 - phase) >> 1, (64 + phase) >> 1)
    a = BLEND[code]
    w = [(linear[j] * (4 - a) + tent[j] * a) >> 2 for j in range(3)]
    w.append(128 - w[0] - w[1] - w[2])
    return w


def command_weights(phase_x, phase_y, qx, qy):
    """The 64-bit cmd_weight word: horizontal taps in 31:0, vertical in 63:32."""
    word = 0
    for j, w in enumerate(weights(phase_x, qx) + weights(phase_y, qy)):
        word |= w << (8 * j)
    return word


# FILTER
def filter_window(texels, wx, wy):
    v = 0
    for k in range(4):
        row = texels[k]
        h = (wx[0] * row[0] + wx[1] * row[1] + wx[2] * row[2] + wx[3] * row[3] + 8) >> 4
        v += wy[k] * h
    return min(4095, (v + 512) >> 10)


# SOURCE PICTURE
def texel(x, y, comp, seed, src_w, src_h):
    if 0 <= x < src_w and 0 <= y < src_h:
        v = ((x * 73856093) ^ (y * 19349663) ^ (comp * 83492791) ^ (seed * 2654435761)) & 0xFFFFFFFF
        return (v >> 11) & 4095
    return OUTSIDE[comp]


def pack_pixel(components):
    return (components[0] << 36) | (components[1] << 24) | (components[2] << 12) | components[3]


# DIRECT RENDERING
def render_line(config, field, line, h=None):
    seed = field.seed
    out = []
    for x, y, qx, qy in line_positions(config, field.grid, line, field.parity, h):
        xi = x >> 6
        yi = y >> 6
        wx = weights(x & 63, qx)
        wy = weights(y & 63, qy)
        components = []
        for comp in range(4):
            window = [[texel(xi - 1 + j, yi - 1 + k, comp, seed, config.src_w, config.src_h)
                       for j in range(4)] for k in range(4)]
            components.append(filter_window(window, wx, wy))
        out.append(pack_pixel(components))
    return out


def render_field(config, field):
    h = field_constants(config.ustep)
    pixels = []
    for line in range(config.lines):
        pixels.extend(render_line(config, field, line, h))
    return pixels


# TEXEL CACHE ADDRESSING
def word_index(x, y):
    return (x - 17 * (y & 3)) >> 2


def word_texel(x, y):
    return (x - 17 * (y & 3)) & 3


def tile_origin(tile, y):
    return TILE_TEXELS * tile + 17 * (y & 3)


def word_bank(y, word):
    return (y + word) & 3


def word_address(slot, word):
    return 4 * slot + ((word & 15) >> 2)


def window_offset(xi, yi):
    return (xi - yi) & 3


def beat_texels(origin, y, beat, seed, config):
    """One fill beat as lane-major texels: entry 4 i + e is lane i, texel e."""
    x = origin + 4 * beat
    return tuple(texel(x + e, y, comp, seed, config.src_w, config.src_h)
                 for comp in range(4) for e in range(4))


def pack_beat(texels):
    data = 0
    for n, value in enumerate(texels):
        data |= value << (12 * n)
    return data


# SUSTAINED WORKLOAD
CURL_AXIS = 1440
CURL_RADIUS = 554
RIPPLE_AMPLITUDE = 4
RIPPLE_PERIOD = 500


def workload_mapping(u, r):
    """Page curl and ripple of the sustained workload, frame position to source texels."""
    if u < CURL_AXIS:
        x = u
    else:
        # Grid columns past the fold top (u > axis + radius) take the fold top,
        # because asin has no value there.
        x = CURL_AXIS + CURL_RADIUS * math.asin(min(1.0, (u - CURL_AXIS) / CURL_RADIUS))
    y = r / 2 + RIPPLE_AMPLITUDE * math.sin(2 * math.pi * r / RIPPLE_PERIOD)
    return x, y


def workload_config(lines=540):
    return Config(1920, lines, 120, 120, 1, 1920, 540)


def workload_grid():
    return grid_from_mapping(workload_mapping, 120, 120)
