# ===========================================================================
# geometry.py -- line program: rotation, rays, DEM lookup, ray table
# ===========================================================================

from dataclasses import dataclass, fields

from .numeric import add, check_int32, check_line, mulsh, sat16, sat32, sub, to_signed

ONE = 1 << 30
RAYS = 33
TILE_POSTS = 64
POST_LIMIT = 62 * 256 + 255
LOOK_Z_MIN = 1 << 29

# ---------------------------------------------------------------------------
# Configuration set
# ---------------------------------------------------------------------------

CONFIG_ADDRESSES = {
    "look_x0": 0x10, "look_y0": 0x11, "look_z0": 0x12,
    "look_dx": 0x13, "look_dy": 0x14, "look_dz": 0x15,
    "pos_x": 0x16, "pos_y": 0x17, "vel_x": 0x18, "vel_y": 0x19,
    "altitude": 0x1A, "nom_x0": 0x1B, "nom_dx": 0x1C,
    "inv_gsd_x": 0x1D, "inv_gsd_y": 0x1E, "post_scale": 0x1F,
    "gain_att": 0x20, "gain_bias": 0x21,
}


@dataclass(frozen=True)
class Config:
    look_x0: int = 0
    look_y0: int = 0
    look_z0: int = 0
    look_dx: int = 0
    look_dy: int = 0
    look_dz: int = 0
    pos_x: int = 0
    pos_y: int = 0
    vel_x: int = 0
    vel_y: int = 0
    altitude: int = 0
    nom_x0: int = 0
    nom_dx: int = 0
    inv_gsd_x: int = 0
    inv_gsd_y: int = 0
    post_scale: int = 0
    gain_att: int = 0
    gain_bias: int = 0

    def __post_init__(self):
        check_int32(*(getattr(self, f.name) for f in fields(self)))

    def registers(self):
        """(address, value as unsigned 32 bits) in address order."""
        return [(CONFIG_ADDRESSES[f.name], getattr(self, f.name) & 0xFFFFFFFF) for f in fields(self)]

    @classmethod
    def from_registers(cls, values):
        by_name = {}
        for name, address in CONFIG_ADDRESSES.items():
            by_name[name] = to_signed(values[address], 32)
        return cls(**by_name)


# ---------------------------------------------------------------------------
# DEM tile
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Tile:
    origin_x: int
    origin_y: int
    first_line: int
    posts: tuple

    def __post_init__(self):
        for origin in (self.origin_x, self.origin_y):
            if type(origin) is not int or not -(1 << 23) <= origin < (1 << 23):
                raise ValueError(f"tile origin {origin!r} does not fit 24 bits")
        check_line(self.first_line)
        if len(self.posts) != TILE_POSTS or any(len(row) != TILE_POSTS for row in self.posts):
            raise ValueError("a tile holds 64 x 64 posts")
        for row in self.posts:
            for post in row:
                if type(post) is not int or not -32768 <= post <= 32767:
                    raise ValueError(f"post {post!r} is not a signed 16-bit height")


def post_lookup(gx, gy, tile, post_scale):
    """Bilinear height in Q24.8 and whether a post coordinate was clamped."""
    check_int32(gx, gy, post_scale)
    pu = mulsh(sub(gx, tile.origin_x * 256), post_scale, 24)
    pv = mulsh(sub(gy, tile.origin_y * 256), post_scale, 24)
    clamped = not (0 <= pu <= POST_LIMIT and 0 <= pv <= POST_LIMIT)
    pu = max(0, min(POST_LIMIT, pu))
    pv = max(0, min(POST_LIMIT, pv))

    iu, fu = pu >> 8, pu & 0xFF
    iv, fv = pv >> 8, pv & 0xFF
    p = tile.posts
    top = 256 * p[iv][iu] + fu * (p[iv][iu + 1] - p[iv][iu])
    bottom = 256 * p[iv + 1][iu] + fu * (p[iv + 1][iu + 1] - p[iv + 1][iu])
    height = (256 * top + fv * (bottom - top)) >> 8
    return height, clamped


# ---------------------------------------------------------------------------
# Rotation and reciprocal
# ---------------------------------------------------------------------------

def rotation_matrix(q):
    check_int32(*q)
    w, x, y, z = q

    def p(a, b):
        return mulsh(a, b, 30)

    xx, yy, zz = p(x, x), p(y, y), p(z, z)
    xy, xz, yz = p(x, y), p(x, z), p(y, z)
    wx, wy, wz = p(w, x), p(w, y), p(w, z)
    return (
        (sat32(ONE - 2 * (yy + zz)), sat32(2 * (xy - wz)), sat32(2 * (xz + wy))),
        (sat32(2 * (xy + wz)), sat32(ONE - 2 * (xx + zz)), sat32(2 * (yz - wx))),
        (sat32(2 * (xz - wy)), sat32(2 * (yz + wx)), sat32(ONE - 2 * (xx + yy))),
    )


def rotate(matrix, vector):
    return tuple(sat32(sum(mulsh(matrix[i][n], vector[n], 30) for n in range(3))) for i in range(3))


def reciprocal(z):
    """1 / z in Q3.29 for z in Q2.30, by four Newton steps."""
    check_int32(z)
    r = sat32(3 * (1 << 29) - z)
    for _ in range(4):
        e = sub(ONE, mulsh(z, r, 30))
        r = mulsh(r, e, 29)
    return r


# ---------------------------------------------------------------------------
# Ray program
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Ray:
    look: tuple
    rotated: tuple
    reciprocal: int
    ratio_x: int
    ratio_y: int
    heights: tuple
    ground_x: int
    ground_y: int
    nominal_x: int
    line_offset: int
    column_offset: int
    look_clamped: bool
    post_clamped: bool


@dataclass(frozen=True)
class RayTable:
    lines: tuple
    columns: tuple
    rays: tuple

    @property
    def look_clamps(self):
        return sum(ray.look_clamped for ray in self.rays)

    @property
    def post_clamps(self):
        return sum(ray.post_clamped for ray in self.rays)


def ground_position(position, altitude, height, ratio_x, ratio_y):
    depth = sub(altitude, height)
    return (add(position[0], mulsh(depth, ratio_x, 30)),
            add(position[1], mulsh(depth, ratio_y, 30)))


def ray_table(q, config, position, tile):
    """Ray table of one line from its snapshot q, active set and position P."""
    check_int32(*q, *position)
    if not isinstance(config, Config):
        raise TypeError("config must be a Config")
    if not isinstance(tile, Tile):
        raise TypeError("the line program needs an active Tile")

    matrix = rotation_matrix(q)
    look = (config.look_x0, config.look_y0, config.look_z0)
    step = (config.look_dx, config.look_dy, config.look_dz)
    nominal = add(position[0], config.nom_x0)
    rays = []

    for k in range(RAYS):
        if k:
            look = tuple(add(v, d) for v, d in zip(look, step))
            nominal = add(nominal, config.nom_dx)

        u = rotate(matrix, look)
        look_clamped = u[2] < LOOK_Z_MIN
        r = reciprocal(max(u[2], LOOK_Z_MIN))
        tx = mulsh(u[0], r, 29)
        ty = mulsh(u[1], r, 29)

        # Height iterations
        height = 0
        heights = []
        post_clamped = False
        for _ in range(3):
            gx, gy = ground_position(position, config.altitude, height, tx, ty)
            height, clamped = post_lookup(gx, gy, tile, config.post_scale)
            heights.append(height)
            post_clamped |= clamped
        gx, gy = ground_position(position, config.altitude, height, tx, ty)

        column_offset = sat16(mulsh(sub(nominal, gx), config.inv_gsd_x, 27))
        line_offset = sat16(mulsh(sub(position[1], gy), config.inv_gsd_y, 27))
        rays.append(Ray(look, u, r, tx, ty, tuple(heights), gx, gy, nominal,
                        line_offset, column_offset, look_clamped, post_clamped))

    return RayTable(tuple(ray.line_offset for ray in rays),
                    tuple(ray.column_offset for ray in rays),
                    tuple(rays))


def advance_position(position, config, committed):
    """Position P at a snapshot: reloaded on a commit, else one line step."""
    if committed:
        return (config.pos_x, config.pos_y)
    return (add(position[0], config.vel_x), add(position[1], config.vel_y))
