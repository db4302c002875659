# Test systems

import math
import random

import gb_arith as ga
from gb_model import Atom, SLOTS

NM = 1 << 16

# Atom types: radius (nm), charge (e), d, rho, kappa
TYPES = {
    "H": (0.12, 0.417, 1966, 250, 143),
    "O": (0.15, -0.834, 2458, 255, 128),
    "NA": (0.17, 1.0, 2785, 244, 120),
    "CL": (0.21, -1.0, 3441, 236, 108),
}

WATER_SPACING_NM = 0.31
OH_BOND_NM = 0.0957
HOH_ANGLE = math.radians(104.52)


def make_atom(kind, position, charge=None):
    """Atom of a type at a position in nm (wrapped into the box)."""
    _, type_charge, d, rho, kappa = TYPES[kind]
    charge = type_charge if charge is None else charge
    x, y, z = (round(c * NM) & ga.MASK24 for c in position)
    return Atom(x, y, z, round(charge * 4096), d, rho, kappa)


def random_unit(rng):
    """Uniform random direction."""
    while True:
        v = [rng.uniform(-1, 1) for _ in range(3)]
        n = math.sqrt(sum(c * c for c in v))
        if 0.1 < n <= 1.0:
            return [c / n for c in v]


def water(rng, oxygen):
    """Positions of O, H, H of one water molecule."""
    a = random_unit(rng)
    b = random_unit(rng)
    dot = sum(p * q for p, q in zip(a, b))
    b = [q - dot * p for p, q in zip(a, b)]
    n = math.sqrt(sum(c * c for c in b))
    b = [c / n for c in b]
    half = HOH_ANGLE / 2
    h1 = [o + OH_BOND_NM * (math.cos(half) * p + math.sin(half) * q) for o, p, q in zip(oxygen, a, b)]
    h2 = [o + OH_BOND_NM * (math.cos(half) * p - math.sin(half) * q) for o, p, q in zip(oxygen, a, b)]
    return oxygen, h1, h2


def cluster(rng, center, waters, ions):
    """Atoms and molecule numbers of a compact water cluster with ions."""
    side = math.ceil((waters + len(ions)) ** (1 / 3))
    sites = [(i, j, k) for i in range(side) for j in range(side) for k in range(side)]
    sites.sort(key=lambda s: sum((c - (side - 1) / 2) ** 2 for c in s))
    sites = sites[:waters + len(ions)]
    sites.sort()
    kinds = ["W"] * waters + list(ions)
    rng.shuffle(kinds)
    atoms, molecules = [], []
    for number, (site, kind) in enumerate(zip(sites, kinds)):
        position = [c + (s - (side - 1) / 2) * WATER_SPACING_NM + rng.uniform(-0.03, 0.03)
                    for c, s in zip(center, site)]
        if kind == "W":
            for index, point in enumerate(water(rng, position)):
                atoms.append(make_atom("O" if index == 0 else "H", point))
                molecules.append(number)
        else:
            atoms.append(make_atom(kind, position))
            molecules.append(number)
    return atoms, molecules


def distance2(a, b):
    """Periodic squared distance in nm^2."""
    return sum(ga.delta(p, q) ** 2 for p, q in ((a.x, b.x), (a.y, b.y), (a.z, b.z))) / NM ** 2


def nearest_pairs(atoms, molecules, count, rng, shuffle=False):
    """The count shortest pairs (i < j) of a region, grouped by i.

    Pairs inside one molecule get scale code 8, all others 16. The second
    atoms of a group come in ascending order, as the builder must send them;
    shuffle gives the random order of the throughput study.
    """
    candidates = []
    for i in range(len(atoms)):
        for j in range(i + 1, len(atoms)):
            candidates.append((distance2(atoms[i], atoms[j]), i, j))
    candidates.sort()
    chosen = sorted((i, j) for _, i, j in candidates[:count])
    groups = {}
    for i, j in chosen:
        groups.setdefault(i, []).append(j)
    pairs = []
    for i in sorted(groups):
        second = groups[i]
        if shuffle:
            rng.shuffle(second)
        pairs += [(i, j, 8 if molecules[i] == molecules[j] else 16) for j in second]
    return pairs


def filler(position):
    """Uncharged atom with no descreening, to hold a slot."""
    x, y, z = (round(c * NM) & ga.MASK24 for c in position)
    return Atom(x, y, z, 0, 0, 128, 128)


def place_regions(regions, count):
    """Atom list of `count` atoms with each region's atoms at its slot 0 up."""
    atoms = []
    for g in range(count):
        lane, slot = divmod(g, SLOTS)
        members = regions[lane] if lane < len(regions) else []
        atoms.append(members[slot] if slot < len(members) else filler((100.0 + lane, 100.0, 0.1 * slot)))
    return atoms


CELL_BOX_NM = 3.0
CELL_GRID = 4
CELL_KINDS = ["H", "O", "NA", "CL"]
CELL_WEIGHTS = [4, 3, 1, 1]


def cell_number(position, corner):
    """Cell of a point in the grid of the cube at corner, x slowest and z fastest."""
    side = CELL_BOX_NM / CELL_GRID
    cx, cy, cz = (min(CELL_GRID - 1, int((p - c) / side)) for p, c in zip(position, corner))
    return (cx * CELL_GRID + cy) * CELL_GRID + cz


def cell_region(rng, corner, count=SLOTS, pairs=8192):
    """Random atoms of a cube with their slots in cell order, and the region's closest pairs.

    Each atom is its own molecule, so every pair has scale code 16.
    """
    points = [[c + rng.uniform(0.0, CELL_BOX_NM) for c in corner] for _ in range(count)]
    kinds = rng.choices(CELL_KINDS, weights=CELL_WEIGHTS, k=count)
    order = sorted(range(count), key=lambda n: cell_number(points[n], corner))
    atoms = [make_atom(kinds[n], points[n]) for n in order]
    return atoms, nearest_pairs(atoms, list(range(count)), pairs, rng)
