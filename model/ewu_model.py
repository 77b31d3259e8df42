import argparse
import random
import sys

MASK32 = 0xFFFFFFFF
CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000

# OPERATOR CODES
OP_FP_MUL = 0
OP_FP_ADD = 1
OP_FP_MIN = 2
OP_FP_MAX = 3
OP_INT_ADD = 4
OP_INT_MIN = 5
OP_INT_MAX = 6
OP_LAND = 7
OP_FIRST = 8
OP_SECOND = 9

# MASK MODES
STRUCTURAL = 0
COMPLEMENT = 1

# SIZES
WINDOW = 4
LANES = 4
BUFFER_ENTRIES = 512
ROW_SLOTS = 8
WRITE_ENTRIES = 4     # entries per stream per cycle at the gearbox and the lane write
WEST_ENTRIES = 8      # entries per west beat
EAST_ENTRIES = 8      # entries per east beat


# FP32 FIELDS

def fp_sign(bits):
    return bits >> 31


def fp_is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def fp_is_infinity(bits):
    return bits & 0x7FFFFFFF == POSITIVE_INFINITY


def fp_flush(bits):
    """Subnormal inputs read as zero of the same sign."""
    if (bits >> 23) & 0xFF == 0:
        return bits & SIGN_BIT
    return bits


def fp_is_zero(bits):
    return fp_flush(bits) & 0x7FFFFFFF == 0


def fp_significand(bits):
    """Normal number as (significand, exponent): value = significand * 2**exponent."""
    exponent = (bits >> 23) & 0xFF
    return (bits & 0x7FFFFF) | 0x800000, exponent - 150


def fp_round(sign, significand, exponent):
    """Round sign * significand * 2**exponent (significand > 0) to FP32.

    The significand is rounded to 24 bits, to nearest even, with an unbounded
    exponent. A rounded magnitude below 2**-126 becomes zero of the same sign,
    and one at or above 2**128 becomes infinity.
    """
    length = significand.bit_length()
    if length <= 24:
        rounded = significand << (24 - length)
        exponent -= 24 - length
    else:
        shift = length - 24
        rounded = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and rounded & 1):
            rounded += 1
        exponent += shift
        if rounded == 1 << 24:
            rounded >>= 1
            exponent += 1
    biased = exponent + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | (biased << 23) | (rounded & 0x7FFFFF)


# FP32 OPERATORS

def fp_mul(a, b):
    sign = fp_sign(a) ^ fp_sign(b)
    if fp_is_nan(a) or fp_is_nan(b):
        return CANONICAL_NAN
    if fp_is_infinity(a) or fp_is_infinity(b):
        if fp_is_zero(a) or fp_is_zero(b):
            return CANONICAL_NAN
        return (sign << 31) | POSITIVE_INFINITY
    if fp_is_zero(a) or fp_is_zero(b):
        return sign << 31
    significand_a, exponent_a = fp_significand(a)
    significand_b, exponent_b = fp_significand(b)
    return fp_round(sign, significand_a * significand_b, exponent_a + exponent_b)


def fp_add(a, b):
    if fp_is_nan(a) or fp_is_nan(b):
        return CANONICAL_NAN
    if fp_is_infinity(a) and fp_is_infinity(b):
        if fp_sign(a) != fp_sign(b):
            return CANONICAL_NAN
        return a
    if fp_is_infinity(a):
        return a
    if fp_is_infinity(b):
        return b
    a = fp_flush(a)
    b = fp_flush(b)
    if fp_is_zero(a) and fp_is_zero(b):
        return a & b & SIGN_BIT
    if fp_is_zero(a):
        return b
    if fp_is_zero(b):
        return a
    significand_a, exponent_a = fp_significand(a)
    significand_b, exponent_b = fp_significand(b)
    exponent = min(exponent_a, exponent_b)
    value_a = significand_a << (exponent_a - exponent)
    value_b = significand_b << (exponent_b - exponent)
    if fp_sign(a):
        value_a = -value_a
    if fp_sign(b):
        value_b = -value_b
    total = value_a + value_b
    if total == 0:
        return 0
    return fp_round(1 if total < 0 else 0, abs(total), exponent)


def fp_order_key(bits):
    """Integer key that orders flushed, non-NaN FP32 values, with -0 below +0."""
    magnitude = bits & 0x7FFFFFFF
    if fp_sign(bits):
        return -magnitude - 1
    return magnitude


def fp_select(a, b, take_less, numeric_on_one_nan):
    a_is_nan = fp_is_nan(a)
    b_is_nan = fp_is_nan(b)
    if a_is_nan and b_is_nan:
        return CANONICAL_NAN
    if a_is_nan or b_is_nan:
        if not numeric_on_one_nan:
            return CANONICAL_NAN
        return fp_flush(b) if a_is_nan else fp_flush(a)
    a = fp_flush(a)
    b = fp_flush(b)
    a_is_less = fp_order_key(a) < fp_order_key(b)
    if a_is_less == take_less:
        return a
    return b


def fp_min(a, b, numeric_on_one_nan=False):
    return fp_select(a, b, True, numeric_on_one_nan)


def fp_max(a, b, numeric_on_one_nan=False):
    return fp_select(a, b, False, numeric_on_one_nan)


# INT32 AND BIT OPERATORS

def to_signed(value):
    return value - (1 << 32) if value & SIGN_BIT else value


def int_add(a, b):
    return (a + b) & MASK32


def int_min(a, b):
    return a if to_signed(a) <= to_signed(b) else b


def int_max(a, b):
    return a if to_signed(a) >= to_signed(b) else b


def logical_and(a, b):
    return 1 if a != 0 and b != 0 else 0


def apply_op(op, a, b, numeric_on_one_nan=False):
    """Result of operator code op on u value a and v value b.

    numeric_on_one_nan selects the late change of FP32 min and max, which then
    return the numeric operand when exactly one operand is a NaN.
    """
    if op == OP_FP_MUL:
        return fp_mul(a, b)
    if op == OP_FP_ADD:
        return fp_add(a, b)
    if op == OP_FP_MIN:
        return fp_min(a, b, numeric_on_one_nan)
    if op == OP_FP_MAX:
        return fp_max(a, b, numeric_on_one_nan)
    if op == OP_INT_ADD:
        return int_add(a, b)
    if op == OP_INT_MIN:
        return int_min(a, b)
    if op == OP_INT_MAX:
        return int_max(a, b)
    if op == OP_LAND:
        return logical_and(a, b)
    if op == OP_FIRST:
        return a
    if op == OP_SECOND:
        return b
    return 0


# ROWS

class Row:
    """One row: operator, mask mode and the three fibers."""

    def __init__(self, op, mask_mode, u, v, m):
        self.op = op
        self.mask_mode = mask_mode
        self.u = list(u)      # [(index, value)]
        self.v = list(v)      # [(index, value)]
        self.m = list(m)      # [index]

    def config_word(self):
        return (self.mask_mode << 4) | self.op

    def survivors(self, numeric_on_one_nan=False):
        return row_survivors(self.u, self.v, self.m, self.op, self.mask_mode, numeric_on_one_nan)


def check_fiber(indices):
    """Indices of a fiber must be 32-bit and strictly increasing."""
    previous = -1
    for index in indices:
        if not 0 <= index <= MASK32 or index <= previous:
            return False
        previous = index
    return True


def row_survivors(u, v, m, op, mask_mode, numeric_on_one_nan=False):
    """Survivors [(index, value)] of one row, in increasing index order."""
    for fiber in (u, v):
        if not check_fiber([index for index, _ in fiber]):
            raise ValueError("fiber indices not strictly increasing")
    if not check_fiber(m):
        raise ValueError("mask indices not strictly increasing")
    v_values = dict(v)
    mask = set(m)
    survivors = []
    for index, value in u:
        if index not in v_values:
            continue
        if (index in mask) != (mask_mode == STRUCTURAL):
            continue
        survivors.append((index, apply_op(op, value, v_values[index], numeric_on_one_nan)))
    return survivors


# WINDOW MERGE

UNBOUNDED = 1 << 32


def merge_step(u_window, v_window, m_window, u_ended, v_ended, m_ended, mask_mode):
    """One cycle of the merge on the three windows of index lists.

    A window holds the oldest entries of its stream's current row (at most WINDOW).
    A stream has ended when its window holds every remaining entry of the row.
    Returns (limit, pops (u, v, m), marked u slots), or None when a stream that
    has not ended shows an empty window, so that the merge must wait.
    """
    bounds = []
    for window, ended in ((u_window, u_ended), (v_window, v_ended), (m_window, m_ended)):
        if ended:
            bounds.append(UNBOUNDED)
        elif not window:
            return None
        else:
            bounds.append(window[-1])
    limit = min(bounds)
    pops = tuple(sum(1 for index in window if index <= limit)
                 for window in (u_window, v_window, m_window))
    marked = []
    for slot, index in enumerate(u_window):
        if index > limit or index not in v_window:
            continue
        if (index in m_window) == (mask_mode == STRUCTURAL):
            marked.append(slot)
    return limit, pops, marked


def merge_row(u, v, m, mask_mode, window=WINDOW):
    """Run the merge rule over a whole row with every entry at the head.

    Returns (surviving indices, merge cycles, drop cycles). Once the row can have
    no further survivors the remaining entries are dropped, up to WRITE_ENTRIES
    per stream per cycle; an empty row takes one cycle to retire.
    """
    streams = [[index for index, _ in u], [index for index, _ in v], list(m)]
    heads = [0, 0, 0]
    indices = []
    merge_cycles = 0
    while True:
        u_done = heads[0] == len(streams[0])
        v_done = heads[1] == len(streams[1])
        m_done = heads[2] == len(streams[2])
        if u_done or v_done or (m_done and mask_mode == STRUCTURAL):
            break
        windows = [stream[head:head + window] for stream, head in zip(streams, heads)]
        ended = [head + window >= len(stream) for stream, head in zip(streams, heads)]
        limit, pops, marked = merge_step(windows[0], windows[1], windows[2],
                                         ended[0], ended[1], ended[2], mask_mode)
        indices.extend(windows[0][slot] for slot in marked)
        heads = [head + pop for head, pop in zip(heads, pops)]
        merge_cycles += 1
    remaining = [len(stream) - head for stream, head in zip(streams, heads)]
    drop_cycles = max(-(-count // WRITE_ENTRIES) for count in remaining)
    if merge_cycles == 0 and drop_cycles == 0:
        drop_cycles = 1
    return indices, merge_cycles, drop_cycles


# BEAT RULES

def check_west_beats(beats):
    """West beats [(count, last)] of one stream: count 0..8, 0 only with last."""
    errors = []
    for number, (count, last) in enumerate(beats):
        if not 0 <= count <= WEST_ENTRIES:
            errors.append("beat %d: count %d out of range" % (number, count))
        if count == 0 and not last:
            errors.append("beat %d: count 0 without last" % number)
    return errors


def check_east_beats(beats, expected_rows):
    """East beats [(count, last, entries)] against the survivors of each row.

    entries holds the beat's valid entries as [(index, value)], packed from
    entry 0, so its length must equal count. Every beat carries 1 to 8 entries,
    except a last beat, which may carry none. Each row ends with exactly one
    last beat, and the rows' entries arrive in order.
    """
    errors = []
    rows = []
    current = []
    for number, (count, last, entries) in enumerate(beats):
        if not 0 <= count <= EAST_ENTRIES:
            errors.append("beat %d: count %d out of range" % (number, count))
        if count == 0 and not last:
            errors.append("beat %d: count 0 on a beat that is not last" % number)
        if len(entries) != count:
            errors.append("beat %d: %d entries for count %d" % (number, len(entries), count))
        current.extend(entries)
        if last:
            rows.append(current)
            current = []
    if current:
        errors.append("entries after the final last beat")
    if len(rows) != len(expected_rows):
        errors.append("%d rows closed, %d expected" % (len(rows), len(expected_rows)))
    for number, (got, expected) in enumerate(zip(rows, expected_rows)):
        if list(got) != list(expected):
            errors.append("row %d: survivors differ" % number)
    return errors


def west_beats(count):
    """Beat counts that carry a fiber of count entries at full west width."""
    if count == 0:
        return [0]
    full, rest = divmod(count, WEST_ENTRIES)
    return [WEST_ENTRIES] * full + ([rest] if rest else [])


# REFERENCE WORKLOAD

def random_value(generator, op):
    """Operand value: finite FP32 of moderate size for FP codes, any word otherwise."""
    if op <= OP_FP_MAX:
        sign = generator.getrandbits(1)
        exponent = generator.randint(100, 154)
        return (sign << 31) | (exponent << 23) | generator.getrandbits(23)
    return generator.getrandbits(32)


def reference_row(generator, op, mask_mode, u_length, v_length, mask_length,
                  match_fraction=1.0 / 3):
    """A row whose u and v share match_fraction of u's entries (v grows to hold them)."""
    matches = round(u_length * match_fraction)
    v_length = max(v_length, matches)
    span = 2 * (u_length + v_length - matches) + mask_length + 16
    indices = generator.sample(range(span), u_length + v_length - matches)
    shared = indices[:matches]
    u_indices = sorted(shared + indices[matches:u_length])
    v_indices = sorted(shared + indices[u_length:])
    operand_indices = set(u_indices) | set(v_indices)
    chosen = set(generator.sample(sorted(operand_indices), min(mask_length // 2, len(operand_indices))))
    while len(chosen) < mask_length:
        chosen.add(generator.randrange(span))
    u = [(index, random_value(generator, op)) for index in u_indices]
    v = [(index, random_value(generator, op)) for index in v_indices]
    return Row(op, mask_mode, u, v, sorted(chosen))


def reference_workload(seed, rows=200):
    """Rows of the reference workload.

    u and v lengths are drawn from 16 to 1,024, about a third of the u entries
    match, the mask is as long as an operand on average (half of it on operand
    indices), and the mask modes and the operators 0..9 are drawn at random.
    """
    generator = random.Random(seed)
    workload = []
    for _ in range(rows):
        op = generator.randrange(10)
        mask_mode = generator.randrange(2)
        u_length = generator.randint(16, 1024)
        v_length = generator.randint(16, 1024)
        mask_length = generator.randint(16, 1024)
        workload.append(reference_row(generator, op, mask_mode, u_length, v_length, mask_length))
    return workload


# ROUGH CYCLE MODEL

def gearbox_writes(count):
    """Lane write sizes for a fiber of count entries sent in full west beats."""
    writes = []
    for beat in west_beats(count):
        writes.extend([beat] if beat <= WRITE_ENTRIES else [WRITE_ENTRIES, beat - WRITE_ENTRIES])
    return writes


def estimate_cycles(rows, window=WINDOW, pipeline=16):
    """Cycles for a run of rows with east_ready high, by a rough cycle model.

    Each stream's gearbox writes up to 4 entries of one row per cycle to lane
    n mod 4 while that lane holds 4 entry credits and a row-end slot. Each lane
    merges one row at a time with the window rule on the entries that have
    arrived, and drops up to 4 entries per stream per cycle once the row can have
    no further survivors. Buffer read and pipeline delays are left out, except for
    a fixed pipeline depth added at the end.
    """
    fibers = [[[index for index, _ in row.u] for row in rows],
              [[index for index, _ in row.v] for row in rows],
              [list(row.m) for row in rows]]
    writes = [[gearbox_writes(len(fiber)) for fiber in stream] for stream in fibers]
    next_row = [0, 0, 0]
    next_write = [0, 0, 0]
    sent = [0, 0, 0]
    arrived = [[[] for _ in range(3)] for _ in range(LANES)]    # [row, indices, complete]
    credits = [[BUFFER_ENTRIES] * 3 for _ in range(LANES)]
    slots = [[ROW_SLOTS] * 3 for _ in range(LANES)]
    lane_row = list(range(LANES))
    lane_heads = [[0, 0, 0] for _ in range(LANES)]
    lane_dropping = [False] * LANES
    cycle = 0
    finished = 0
    while finished < len(rows):
        cycle += 1

        # ingress
        for stream in range(3):
            row = next_row[stream]
            if row >= len(rows):
                continue
            lane = row % LANES
            if credits[lane][stream] < WRITE_ENTRIES or slots[lane][stream] < 1:
                continue
            count = writes[stream][row][next_write[stream]]
            queue = arrived[lane][stream]
            if next_write[stream] == 0:
                queue.append([row, [], False])
            queue[-1][1].extend(fibers[stream][row][sent[stream]:sent[stream] + count])
            sent[stream] += count
            credits[lane][stream] -= count
            next_write[stream] += 1
            if next_write[stream] == len(writes[stream][row]):
                queue[-1][2] = True
                slots[lane][stream] -= 1
                next_row[stream] += 1
                next_write[stream] = 0
                sent[stream] = 0

        # merge
        for lane in range(LANES):
            row = lane_row[lane]
            queues = arrived[lane]
            if row >= len(rows) or any(not queue or queue[0][0] != row for queue in queues):
                continue
            heads = lane_heads[lane]
            entries = [queue[0][1] for queue in queues]
            complete = [queue[0][2] for queue in queues]
            done = [complete[stream] and heads[stream] == len(entries[stream]) for stream in range(3)]
            if done[0] or done[1] or (done[2] and rows[row].mask_mode == STRUCTURAL):
                lane_dropping[lane] = True
            if lane_dropping[lane]:
                pops = [min(WRITE_ENTRIES, len(entries[stream]) - heads[stream]) for stream in range(3)]
            else:
                windows = [entries[stream][heads[stream]:heads[stream] + window] for stream in range(3)]
                ended = [complete[stream] and heads[stream] + window >= len(entries[stream])
                         for stream in range(3)]
                step = merge_step(windows[0], windows[1], windows[2],
                                  ended[0], ended[1], ended[2], rows[row].mask_mode)
                if step is None:
                    continue
                pops = step[1]
            for stream in range(3):
                heads[stream] += pops[stream]
                credits[lane][stream] += pops[stream]
            if lane_dropping[lane] and all(complete[stream] and heads[stream] == len(entries[stream])
                                           for stream in range(3)):
                for stream in range(3):
                    queues[stream].pop(0)
                    slots[lane][stream] += 1
                lane_heads[lane] = [0, 0, 0]
                lane_dropping[lane] = False
                lane_row[lane] += LANES
                finished += 1
    return cycle + pipeline


def operand_rate(rows, cycles):
    """Entries of u and v accepted, halved, per cycle."""
    entries = sum(len(row.u) + len(row.v) for row in rows)
    return entries / 2 / cycles


# CASE FILES

def mem_words(rows, numeric_on_one_nan=False):
    """32-bit words of a case file for rows, expected survivors included."""
    words = [len(rows)]
    for row in rows:
        words.append(row.config_word())
        for fiber in (row.u, row.v):
            words.append(len(fiber))
            for index, value in fiber:
                words.extend((index, value))
        words.append(len(row.m))
        words.extend(row.m)
        survivors = row.survivors(numeric_on_one_nan)
        words.append(len(survivors))
        for index, value in survivors:
            words.extend((index, value))
    return words


def write_mem(path, rows, comments, numeric_on_one_nan=False):
    words = mem_words(rows, numeric_on_one_nan)
    with open(path, "w") as handle:
        for comment in comments:
            handle.write("// %s\n" % comment)
        for word in words:
            handle.write("%08x\n" % word)
    return len(words)


def read_mem(path):
    """Rows and expected survivors of a case file: [(Row, survivors)]."""
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    position = 0

    def take():
        nonlocal position
        if position >= len(words):
            raise ValueError("%s: file ends inside a row" % path)
        position += 1
        return words[position - 1]

    def take_pairs():
        return [(take(), take()) for _ in range(take())]

    result = []
    for _ in range(take()):
        config = take()
        if config >> 5:
            raise ValueError("%s: config word %08x has bits above 4" % (path, config))
        u = take_pairs()
        v = take_pairs()
        m = [take() for _ in range(take())]
        survivors = take_pairs()
        result.append((Row(config & 0xF, (config >> 4) & 1, u, v, m), survivors))
    if position != len(words):
        raise ValueError("%s: %d words after the last row" % (path, len(words) - position))
    return result


def check_mem(path, numeric_on_one_nan=False):
    """Errors of a case file against the model (an empty list when it agrees)."""
    errors = []
    for number, (row, survivors) in enumerate(read_mem(path)):
        expected = row.survivors(numeric_on_one_nan)
        if survivors != expected:
            errors.append("%s: row %d: survivors differ from the model (%d in the file, %d by the model)"
                          % (path, number, len(survivors), len(expected)))
    return errors


# COMMAND LINE

def main(arguments):
    parser = argparse.ArgumentParser(description="Brant-EWU reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    workload = commands.add_parser("workload", help="write the reference workload as a case file")
    workload.add_argument("--seed", type=int, default=1)
    workload.add_argument("--rows", type=int, default=200)
    workload.add_argument("--out", required=True)
    estimate = commands.add_parser("estimate", help="rough cycle model of the reference workload")
    estimate.add_argument("--seed", type=int, default=1)
    estimate.add_argument("--rows", type=int, default=200)
    estimate.add_argument("--window", type=int, default=WINDOW)
    check = commands.add_parser("check", help="check case files against the model")
    check.add_argument("--late-change", action="store_true")
    check.add_argument("files", nargs="+")
    options = parser.parse_args(arguments)

    if options.command == "workload":
        rows = reference_workload(options.seed, options.rows)
        count = write_mem(options.out, rows, [
            "Generated by model/ewu_model.py: reference workload, seed %d, %d rows"
            % (options.seed, options.rows)])
        print("%s: %d rows, %d words" % (options.out, len(rows), count))
        return 0

    if options.command == "estimate":
        rows = reference_workload(options.seed, options.rows)
        cycles = estimate_cycles(rows, options.window)
        rate = operand_rate(rows, cycles)
        print("rows %d cycles %d operand_rate %.3f rate_at_window_4 %.3f"
              % (len(rows), cycles, rate, rate * 4 / options.window))
        return 0

    failures = 0
    for path in options.files:
        errors = check_mem(path, options.late_change)
        for error in errors:
            print(error)
        failures += len(errors)
        print("%s: %s" % (path, "agrees" if not errors else "%d rows differ" % len(errors)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
