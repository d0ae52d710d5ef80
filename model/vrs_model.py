# huchen-vrs reference model

import random
import sys
from pathlib import Path

RATE_CODES = (0x0, 0x1, 0x2, 0x4, 0x5, 0x6, 0x8, 0x9, 0xA)
OPS = 8
SEED = 0x5652

REGISTER_WORDS = (0, 1, 2, 4, 5, 6, 7, 8, 9, 10)
COMBINE_WORD = 1
OKAY = 0
SLVERR = 2


# Rates and combine

def clamp_field(value):
    return min(value & 3, 2)


def clamp_rate(rate):
    return (clamp_field(rate >> 2) << 2) | clamp_field(rate)


def combine_field(op, draw, region):
    if op == 1:
        return region
    if op == 2:
        return min(draw, region)
    if op == 3:
        return max(draw, region)
    if op == 4:
        return min(draw + region, 2)
    if op == 5:
        return min(max(draw, region), 1)
    # Ops 6 and 7 are reserved and behave as passthrough. COMBINE refuses
    # them from release 2.1, so the combiner never holds them there.
    return draw


def combine(op, draw, region):
    draw = clamp_rate(draw)
    region = clamp_rate(region)
    width = combine_field(op & 7, draw >> 2, region >> 2)
    height = combine_field(op & 7, draw & 3, region & 3)
    return (width << 2) | height


# Registers

def combine_write(held, address, data, strobe):
    """COMBINE and the response after a write of one register address."""
    word = (address >> 2) & 0x3FF
    if word not in REGISTER_WORDS:
        return held, SLVERR
    if word != COMBINE_WORD or not strobe & 1:
        return held, OKAY
    if data & 7 >= 6:
        return held, SLVERR
    return data & 7, OKAY


# Footprints and groups

def footprint(rate, p):
    rate = clamp_rate(rate)
    width = 1 << (rate >> 2)
    height = 1 << (rate & 3)
    x, y = p % 4, p // 4
    return (x // width, y // height)


def group_block(rate, tags):
    masks = {}
    leaders = {}
    for p in range(16):
        key = (footprint(rate, p), tags[p])
        if key not in masks:
            leaders[key] = p
            masks[key] = 0
        masks[key] |= 1 << p
    return sorted((leaders[key], masks[key]) for key in masks)


# Descriptor and dealer

def block_region(b):
    row, column = b >> 3, b & 7
    return 4 * (row // 2) + column // 2


def block_commands(descriptor, op):
    draw = (descriptor >> 64) & 0xF
    slot = (descriptor >> 68) & 0xF
    tiles = []
    for n in range(8):
        commands = []
        for row in range(8):
            b = n + 8 * row
            region = (descriptor >> (4 * block_region(b))) & 0xF
            commands.append(((slot << 6) | b, combine(op, draw, region)))
        tiles.append(commands)
    return tiles


# Shade request

def request_word(tag, mask, slot, leader, row):
    return ((tag & 0xFFFF)
            | (mask & 0xFFFF) << 16
            | (slot & 0x7F) << 32
            | (leader & 0xF) << 39
            | (row & 0x7) << 43)


# Tile-buffer write

def write_banks(colors):
    # Take colors as (color, mask) pairs, one or a merged pair. Banks that
    # are not enabled carry no meaning and are left 0.
    enables = 0
    data = 0
    for color, mask in colors:
        if enables & mask:
            raise ValueError("merged masks overlap")
        enables |= mask
        for p in range(16):
            if mask >> p & 1:
                data |= (color & 0xFFFFFFFF) << (32 * p)
    return enables, data


# Case records

def pack_tags(tags):
    return sum(tag << (16 * p) for p, tag in enumerate(tags))


def resolve_record(rate, tags):
    groups = group_block(rate, tags)
    leaders = 0
    masks = 0
    for leader, mask in groups:
        leaders |= 1 << leader
        masks |= mask << (16 * leader)
    value = rate << 528 | pack_tags(tags) << 272 | leaders << 256 | masks
    return f"{value:0133x}"


def combine_record(op, draw, region):
    return f"{op << 12 | draw << 8 | region << 4 | combine(op, draw, region):04x}"


def write_record(address, strobe, data, response, op):
    return f"0{address:03x}{strobe:x}{data:08x}{response:x}{op:x}"


def directed_writes():
    yield 0x004, 0xF, 0x0000_0003
    for op in (6, 7):
        yield 0x004, 0xF, op
        yield 0x004, 0x1, 0xFFFF_FFF8 | op
        yield 0x004, 0xF, 0x8000_0000 | op
        yield 0x004 | op - 5, 0x1, op
        yield 0x004, 0x0, op
        yield 0x004, 0xE, op
    yield 0x004, 0xF, 0xFFFF_FFF8
    yield 0x004, 0xF, 0x0000_0005
    yield 0x004, 0xF, 0x0000_0007
    yield 0x004, 0xF, 0x0000_0002
    yield 0x004, 0xF, 0x0000_0006
    yield 0x004, 0x1, 0xFFFF_FFFC
    yield 0x008, 0xF, 0x0000_0007
    yield 0x00C, 0xF, 0x0000_0006
    yield 0xFFC, 0x1, 0xFFFF_FFFF


def random_write(rng):
    if rng.random() < 0.8:
        address = 0x004 | rng.randint(0, 3)
    else:
        address = rng.choice((0x008, 0x00C, 0x02C, 0x030, 0x800))
    strobe = rng.randint(0, 15) if rng.random() < 0.3 else rng.choice((0x1, 0xF))
    op = rng.randint(6, 7) if rng.random() < 0.5 else rng.randint(0, 5)
    return address, strobe, rng.getrandbits(29) << 3 | op


def directed_patterns():
    a, b, c, d = 0x1A2B, 0xC3D4, 0x0000, 0xFFFF
    yield [a] * 16
    yield [0x1111 * p ^ 0x8421 for p in range(16)]
    yield [a if p % 4 < 2 else b for p in range(16)]
    yield [a if p < 8 else b for p in range(16)]
    yield [(a, b, c, d)[(p // 8) * 2 + (p % 4) // 2] for p in range(16)]
    yield [(a, b, c, d)[p // 4] for p in range(16)]
    yield [(a, b, c, d)[p % 4] for p in range(16)]
    yield [a if (p // 4 + p % 4) % 2 == 0 else b for p in range(16)]
    yield [d if p // 4 == p % 4 else c for p in range(16)]
    for odd in range(16):
        yield [b if p == odd else a for p in range(16)]


def random_pattern(rng):
    values = rng.sample(range(0x10000), rng.randint(1, 4))
    return [rng.choice(values) for _ in range(16)]


def header(fields):
    return [
        "// Generated by model/vrs_model.py. Do not edit.",
        "// Regenerate from the project root: python3 model/vrs_model.py cases",
        f"// Fields, most significant first: {fields}",
    ]


def write_cases(folder):
    rng = random.Random(SEED)
    folder.mkdir(parents=True, exist_ok=True)

    # Write directed then random blocks
    lines = header("rate[3:0], tags[255:0], leaders[15:0], masks[255:0]")
    for rate in RATE_CODES:
        for tags in directed_patterns():
            lines.append(resolve_record(rate, tags))
    for i in range(75):
        rate = RATE_CODES[i % len(RATE_CODES)]
        lines.append(resolve_record(rate, random_pattern(rng)))
    path = folder / "resolve_cases.memh"
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {path} ({len(lines) - 3} blocks)")

    # Write every combine operation
    lines = header("1'b0, op[2:0], draw[3:0], region[3:0], result[3:0]")
    for op in range(OPS):
        for draw in range(16):
            for region in range(16):
                lines.append(combine_record(op, draw, region))
    path = folder / "combine_cases.memh"
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {path} ({len(lines) - 3} words)")

    # Write register writes from reset, directed then random, each with its
    # response and the operation that COMBINE holds after it
    lines = header("4'h0, address[11:0], strobe[3:0], data[31:0], 2'b0, response[1:0], 1'b0, op[2:0]")
    held = 0
    writes = list(directed_writes()) + [random_write(rng) for _ in range(48)]
    for address, strobe, data in writes:
        held, response = combine_write(held, address, data, strobe)
        lines.append(write_record(address, strobe, data, response, held))
    path = folder / "combine_writes.memh"
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {path} ({len(lines) - 3} writes)")


# Self-test

def hand_examples():
    equal = [0x00AB] * 16
    halves = [0x0001 if p % 4 < 2 else 0x0002 for p in range(16)]
    descriptor = (0xA << 20) | (0x5 << 64) | (0x3 << 68) | (0xDEAD << 100)
    return [
        ("4x4 all equal", group_block(0xA, equal), [(0, 0xFFFF)]),
        ("1x1 all equal", group_block(0x0, equal),
         [(p, 1 << p) for p in range(16)]),
        ("2x2 all equal", group_block(0x5, equal),
         [(0, 0x0033), (2, 0x00CC), (8, 0x3300), (10, 0xCC00)]),
        ("4x4 two halves", group_block(0xA, halves),
         [(0, 0x3333), (2, 0xCCCC)]),
        ("4x4 from field 3", group_block(0xF, equal), [(0, 0xFFFF)]),
        ("passthrough", combine(0, 0x6, 0x9), 0x6),
        ("override", combine(1, 0x6, 0x9), 0x9),
        ("min", combine(2, 0x6, 0x9), 0x5),
        ("max", combine(3, 0x6, 0x9), 0xA),
        ("sum", combine(4, 0x4, 0x1), 0x5),
        ("max 2x2", combine(5, 0x6, 0x9), 0x5),
        ("max 2x2 from 1x1", combine(5, 0x0, 0x0), 0x0),
        ("max 2x2 from 4x4", combine(5, 0xA, 0x0), 0x5),
        ("max 2x2 keeps 1x2", combine(5, 0x1, 0x0), 0x1),
        ("max 2x2 keeps 2x1", combine(5, 0x0, 0x4), 0x4),
        ("max 2x2 field 3", combine(5, 0x3, 0xC), 0x5),
        ("reserved op", combine(6, 0x6, 0x9), 0x6),
        ("reserved op 7", combine(7, 0x0, 0xA), 0x0),
        ("COMBINE takes op 5", combine_write(2, 0x004, 0x5, 0xF), (5, OKAY)),
        ("COMBINE refuses op 6", combine_write(2, 0x004, 0x6, 0xF), (2, SLVERR)),
        ("COMBINE refuses op 7 under upper bits", combine_write(3, 0x004, 0xFFFFFFFF, 0x1), (3, SLVERR)),
        ("COMBINE takes op 1 under upper bits", combine_write(3, 0x004, 0xFFFFFFF9, 0x1), (1, OKAY)),
        ("COMBINE op 6 at address bits 1:0", combine_write(4, 0x007, 0x6, 0x1), (4, SLVERR)),
        ("COMBINE op 6 with WSTRB[0] low", combine_write(4, 0x004, 0x6, 0xE), (4, OKAY)),
        ("COMBINE op 7 with WSTRB zero", combine_write(0, 0x004, 0x7, 0x0), (0, OKAY)),
        ("op 7 to CONTROL", combine_write(1, 0x000, 0x7, 0xF), (1, OKAY)),
        ("op 6 to STATUS", combine_write(1, 0x008, 0x6, 0xF), (1, OKAY)),
        ("op 6 to an unmapped address", combine_write(1, 0x00C, 0x6, 0xF), (1, SLVERR)),
        ("sum clamp", combine(4, 0x9, 0x6), 0xA),
        ("field 3 as 2", clamp_rate(0xF), 0xA),
        ("field 3 in draw", combine(0, 0x7, 0x0), 0x6),
        ("field 3 in region", combine(1, 0x0, 0xC), 0x8),
        ("dealer tile 2", block_commands(descriptor, 1)[2],
         [(0xC2, 0x0), (0xCA, 0x0), (0xD2, 0xA), (0xDA, 0xA),
          (0xE2, 0x0), (0xEA, 0x0), (0xF2, 0x0), (0xFA, 0x0)]),
        ("request word", request_word(0xBEEF, 0x0033, 66, 10, 5),
         0x2D420033BEEF),
        ("merged write", write_banks([(0x11111111, 0x0003),
                                      (0x22222222, 0x0030)]),
         (0x0033, 0x22222222_22222222_00000000_00000000_11111111_11111111)),
    ]


def partition_failures(count):
    rng = random.Random(SEED + 1)
    failures = 0
    for _ in range(count):
        rate = rng.choice(RATE_CODES)
        groups = group_block(rate, random_pattern(rng))
        union = 0
        for leader, mask in groups:
            # Check leader is the lowest pixel and masks stay disjoint
            if union & mask or mask & -mask != 1 << leader:
                failures += 1
            union |= mask
        if union != 0xFFFF:
            failures += 1
    return failures


# Tag path and issue rate

def issue_rate(group_counts, tag_entries=2, window=(32, -32)):
    """Requests per cycle of one tile with a shader that is always ready."""
    blocks = len(group_counts)
    entries = []
    compare_block = None
    leaders_left = 0
    read_pointer = 0
    read_at_port = None
    data_at_port = None
    issue_cycles = []
    cycle = 0
    while len(issue_cycles) < sum(group_counts):
        # Issue one leader per cycle and advance when the last one goes
        issued = leaders_left > 0
        if issued:
            issue_cycles.append(cycle)
        group_advance = leaders_left <= 1
        compare_advance = compare_block is None or group_advance

        # Take the oldest tag entry into the compare stage
        pop = compare_advance and len(entries) > 0
        full = len(entries) == tag_entries
        drop = data_at_port is not None and full and not pop
        land = data_at_port is not None and not drop
        read_next = read_pointer < blocks and not (full and not pop)

        # Clock edge
        if group_advance:
            leaders_left = group_counts[compare_block] if compare_block is not None else 0
        elif issued:
            leaders_left -= 1
        if compare_advance:
            compare_block = entries[0] if pop else None
        if pop:
            entries.pop(0)
        if land:
            entries.append(data_at_port)
        if drop:
            # Read the dropped block again and squash the younger read
            data_at_port = None
            read_at_port = entries[-1] + 1
            read_pointer = read_at_port + 1
        else:
            data_at_port = read_at_port
            read_at_port = read_pointer if read_next else None
            if read_next:
                read_pointer += 1
        cycle += 1
    steady = issue_cycles[window[0]:window[1]]
    return (len(steady) - 1) / (steady[-1] - steady[0])


def issue_rate_failures():
    rng = random.Random(SEED + 2)
    failures = 0
    for trial in range(20):
        counts = [rng.randint(1, 16) if rng.random() < 0.5 else 1 for _ in range(300)]
        rate = issue_rate(counts)
        if rate < 0.99:
            print(f"FAIL  issue rate {rate:.2f} with mixed group counts, trial {trial}")
            failures += 1
    return failures


def show(value):
    if isinstance(value, int):
        return hex(value)
    return "(" + ", ".join(show(item) for item in value) + ")"


def check():
    failures = 0
    for name, got, expected in hand_examples():
        if got == expected:
            print(f"ok    {name}")
        else:
            print(f"FAIL  {name}: got {show(got)}, expected {show(expected)}")
            failures += 1

    count = 1000
    bad = partition_failures(count)
    print(f"{'ok   ' if bad == 0 else 'FAIL '} partition of {count} random blocks")
    failures += bad

    bad = issue_rate_failures()
    print(f"{'ok   ' if bad == 0 else 'FAIL '} one request per cycle over blocks of 1 to 16 groups")
    failures += bad

    print(f"check: {failures} failures")
    return 1 if failures else 0


def main(argv):
    if argv[1:] == ["cases"]:
        write_cases(Path(__file__).resolve().parent.parent / "tests" / "cases")
        return 0
    if argv[1:] == ["check"]:
        return check()
    print("usage: python3 model/vrs_model.py cases|check", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
