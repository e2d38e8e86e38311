#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mvr_model import (CODEC_AVC, CODEC_HEVC, PRED_BI, PRED_L0, PRED_L1, SLICE_B, SLICE_P,
                       WORD_CTU, WORD_END, WORD_INTRA, WORD_PIC, WORD_PU, WORD_PU2, WORD_SCALE,
                       WORD_SLICE, COMBINED_ORDER, ColRecord, ScaleEntry, SliceParams, bits, reciprocal,
                       run_case)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, 'tests', 'cases')
NUM_ENGINES = 4


# WORD ENCODERS
def pic_word(codec, ctu_size, width, height, col_base, row_mode=0, row_half=0, ctu_code=None):
    if ctu_code is None:
        ctu_code = {16: 0, 32: 1, 64: 2}[ctu_size]
    return (WORD_PIC << 61 | codec << 60 | ctu_code << 58 | (width - 1) << 46 | (height - 1) << 34
            | col_base << 6 | row_mode << 5 | row_half << 4)


def slice_word(params):
    return (WORD_SLICE << 61 | params.slice_type << 59 | (params.num_ref[0] - 1) << 55
            | (params.num_ref[1] - 1) << 51 | (params.max_merge - 1) << 48
            | (params.log2_par_mrg - 2) << 45 | params.tmvp << 44 | params.col_from_l0 << 43
            | params.mvd_l1_zero << 42 | params.no_backward << 41
            | params.avc_direct_spatial << 40 | params.avc_field << 39)


def scale_word(lst, ref_idx, entry):
    return (WORD_SCALE << 61 | lst << 60 | ref_idx << 56 | (entry.tb & 0xFF) << 48
            | (entry.tx & 0xFFFF) << 32 | entry.long_term << 31 | entry.pic_id << 27)


def ctu_word(x, y, flags):
    left, above, above_right, above_left = flags
    return (WORD_CTU << 61 | x << 53 | y << 45 | left << 44 | above << 43 | above_right << 42
            | above_left << 41)


def geometry(kind, ctu_end, x4, y4, w4, h4, cu_size, part_idx):
    cu_code = {8: 0, 16: 1, 32: 2, 64: 3}[cu_size]
    return (kind << 61 | ctu_end << 60 | x4 << 56 | y4 << 52 | (w4 - 1) << 48 | (h4 - 1) << 44
            | cu_code << 42 | part_idx << 40)


def pu_word(ctu_end, x4, y4, w4, h4, cu_size, part_idx, merge, idc=0, mvp_flag=0, index=0,
            mvd=(0, 0)):
    return (geometry(WORD_PU, ctu_end, x4, y4, w4, h4, cu_size, part_idx) | merge << 39 | idc << 37
            | mvp_flag << 36 | index << 32 | (mvd[0] & 0xFFFF) << 16 | (mvd[1] & 0xFFFF))


def pu2_word(ref_idx, mvp_flag, mvd):
    return WORD_PU2 << 61 | ref_idx << 57 | mvp_flag << 56 | (mvd[0] & 0xFFFF) << 16 | (mvd[1] & 0xFFFF)


def intra_word(ctu_end, x4, y4, w4, h4, cu_size):
    return geometry(WORD_INTRA, ctu_end, x4, y4, w4, h4, cu_size, 0)


def end_word():
    return WORD_END << 61


# REFERENCE LISTS
class SliceSpec:
    def __init__(self, params, lists):
        self.params = params
        self.lists = lists          # ScaleEntry lists of L0 and L1


def make_slice(rng, slice_type, num_ref=(2, 2), max_merge=5, log2_par_mrg=2, tmvp=1,
               long_term=0.0, twin=False, past_only=False, distances=None, mvd_l1_zero=None,
               codec=CODEC_HEVC, first_long_term=(None, None)):
    if distances is None:
        distances = rng.sample([d for d in range(-6, 7) if d and (d > 0 or not past_only)], 6)
    pic_ids = rng.sample(range(16), len(distances) + 2)
    pictures = []
    for index, distance in enumerate(distances):
        lt = 1 if rng.random() < long_term else 0
        if lt:
            distance = rng.choice([9, 12, 17, 30]) if past_only or rng.random() < 0.7 else -11
        pictures.append(ScaleEntry(distance, reciprocal(distance), lt, pic_ids[index]))
    if twin:
        original = pictures[0]
        pictures.insert(1, ScaleEntry(original.tb, original.tx, original.long_term, pic_ids[-1]))
    past = sorted((p for p in pictures if p.tb > 0), key=lambda p: p.tb)
    future = sorted((p for p in pictures if p.tb < 0), key=lambda p: -p.tb)
    order0 = past + future
    order1 = future + past
    if twin:
        order0 = [pictures[0], pictures[1]] + [p for p in order0 if p not in pictures[:2]]
        order1 = [pictures[1], pictures[0]] + [p for p in order1 if p not in pictures[:2]]
    lists = ([order0[i % len(order0)] for i in range(num_ref[0])],
             [order1[i % len(order1)] for i in range(num_ref[1])] if slice_type == SLICE_B else [])
    for lst in (0, 1):
        if first_long_term[lst] is not None and lists[lst]:
            kind = [p for p in pictures if p.long_term == first_long_term[lst]]
            if not kind:
                distance = 13 if first_long_term[lst] else 3
                kind = [ScaleEntry(distance, reciprocal(distance), first_long_term[lst], pic_ids[-2])]
            lists[lst][0] = kind[0]
    used = lists[0] + lists[1]
    no_backward = int(all(entry.tb >= 0 for entry in used))
    if mvd_l1_zero is None:
        mvd_l1_zero = int(slice_type == SLICE_B and rng.random() < 0.25)
    params = SliceParams(slice_type=slice_type, num_ref=num_ref if slice_type == SLICE_B else (num_ref[0], 1),
                         max_merge=max_merge, log2_par_mrg=log2_par_mrg, tmvp=tmvp,
                         col_from_l0=rng.randrange(2) if slice_type == SLICE_B else 1,
                         mvd_l1_zero=mvd_l1_zero, no_backward=no_backward,
                         avc_direct_spatial=1, avc_field=0)
    if codec == CODEC_AVC:
        params = params._replace(tmvp=0, mvd_l1_zero=0, log2_par_mrg=2)
    return SliceSpec(params, lists)


def slice_words(spec):
    words = [slice_word(spec.params)]
    for lst in (0, 1):
        for ref_idx, entry in enumerate(spec.lists[lst]):
            words.append(scale_word(lst, ref_idx, entry))
    return words


# COLLOCATED BUFFERS
class ColStyle:
    def __init__(self, intra=0.15, long_term=0.1, distances=(-4, -3, 3, 4, 5, -5, 7), big=0.1,
                 split_row=None, second_distances=None, fixed_mv=None):
        self.intra = intra
        self.long_term = long_term
        self.distances = distances
        self.big = big
        self.split_row = split_row
        self.second_distances = second_distances
        self.fixed_mv = fixed_mv


def random_mv(rng, big=0.1):
    if rng.random() < big:
        return (rng.randint(-4000, 4000), rng.randint(-4000, 4000))
    return (rng.randint(-64, 64), rng.randint(-64, 64))


def col_record(rng, style, block_row):
    col_zero = rng.randrange(16)
    if rng.random() < style.intra:
        return ColRecord((0, 0), (0, 0), 0, 0, 0, 0, 0, 0, col_zero)
    pred0, pred1 = rng.choice([(1, 0), (0, 1), (1, 1), (1, 1)])
    distances = style.distances
    if style.split_row is not None and block_row >= style.split_row:
        distances = style.second_distances
    if style.fixed_mv is not None:
        mv0 = mv1 = style.fixed_mv
        dist0, dist1 = distances[0], distances[1]
    else:
        mv0, mv1 = random_mv(rng, style.big), random_mv(rng, style.big)
        dist0, dist1 = rng.choice(distances), rng.choice(distances)
    lt0 = 1 if rng.random() < style.long_term else 0
    lt1 = 1 if rng.random() < style.long_term else 0
    if not pred0:
        mv0, dist0, lt0 = (0, 0), 0, 0
    if not pred1:
        mv1, dist1, lt1 = (0, 0), 0, 0
    return ColRecord(mv0, mv1, dist0, dist1, lt0, lt1, pred0, pred1, col_zero)


def col_buffer(rng, memory, col_base, width, height, ctu_size, style):
    columns = min(256, (width + ctu_size - 1) // ctu_size * (ctu_size // 16) + ctu_size // 16)
    rows = (height + ctu_size - 1) // ctu_size * (ctu_size // 16)
    for by in range(rows):
        for bx in range(columns):
            memory[col_base * 4096 + by * 4096 + bx * 16] = col_record(rng, style, by).encode()
    return rows


class ColAllocator:
    def __init__(self, first=0x1000):
        self.next = first

    def take(self, rows):
        base = self.next
        self.next += rows + 1
        return base


# PICTURE SYNTAX
PART_MODES = {
    '2Nx2N': lambda s: [(0, 0, s, s)],
    '2NxN': lambda s: [(0, 0, s, s // 2), (0, s // 2, s, s // 2)],
    'Nx2N': lambda s: [(0, 0, s // 2, s), (s // 2, 0, s // 2, s)],
    'NxN': lambda s: [(0, 0, s // 2, s // 2), (s // 2, 0, s // 2, s // 2),
                      (0, s // 2, s // 2, s // 2), (s // 2, s // 2, s // 2, s // 2)],
    '2NxnU': lambda s: [(0, 0, s, s // 4), (0, s // 4, s, 3 * s // 4)],
    '2NxnD': lambda s: [(0, 0, s, 3 * s // 4), (0, 3 * s // 4, s, s // 4)],
    'nLx2N': lambda s: [(0, 0, s // 4, s), (s // 4, 0, 3 * s // 4, s)],
    'nRx2N': lambda s: [(0, 0, 3 * s // 4, s), (3 * s // 4, 0, s // 4, s)],
}


class PictureSpec:
    def __init__(self, codec=CODEC_HEVC, ctu_size=64, width=128, height=64, slices=None,
                 tile_columns=(), tile_rows=(), pattern='random', split=None, intra=0.12,
                 intra_ctu=0.0, merge=0.5, modes=None, col_style=None, row_mode=0, row_half=0,
                 row_patterns=None, mvd_big=0.05, fixed_units=None):
        self.codec = codec
        self.ctu_size = ctu_size
        self.width = width
        self.height = height
        self.slices = slices or []                  # (first CTU address, SliceSpec)
        self.tile_columns = tile_columns
        self.tile_rows = tile_rows
        self.pattern = pattern
        self.split = split or {64: 0.8, 32: 0.6, 16: 0.5}
        self.intra = intra
        self.intra_ctu = intra_ctu
        self.merge = merge
        self.modes = modes or list(PART_MODES)
        self.col_style = col_style or ColStyle()
        self.row_mode = row_mode
        self.row_half = row_half
        self.row_patterns = row_patterns or {}
        self.mvd_big = mvd_big
        self.fixed_units = fixed_units              # (ctu_x, ctu_y) -> units and fields, or None
        self.col_base = None

    @property
    def columns(self):
        return (self.width + self.ctu_size - 1) // self.ctu_size

    @property
    def rows(self):
        return (self.height + self.ctu_size - 1) // self.ctu_size

    def slice_index(self, address):
        index = 0
        for number, (first, _) in enumerate(self.slices):
            if address >= first:
                index = number
        return index

    def ctu_flags(self, x, y):
        def tile(cx, cy):
            return (sum(cx >= c for c in self.tile_columns), sum(cy >= r for r in self.tile_rows))

        def same(cx, cy):
            if not (0 <= cx < self.columns and 0 <= cy < self.rows):
                return 0
            return int(self.slice_index(cy * self.columns + cx) == self.slice_index(y * self.columns + x)
                       and tile(cx, cy) == tile(x, y))
        return same(x - 1, y), same(x, y - 1), same(x + 1, y - 1), same(x - 1, y - 1)


def pu_syntax(rng, spec, slice_spec, merge_share):
    params = slice_spec.params
    if rng.random() < merge_share:
        return {'merge': 1, 'index': rng.randrange(params.max_merge)}
    if params.slice_type == SLICE_P:
        idc = PRED_L0
    else:
        idc = rng.choice([PRED_L0, PRED_L1, PRED_BI])
    fields = {'merge': 0, 'idc': idc, 'refs': [rng.randrange(params.num_ref[0]),
                                               rng.randrange(params.num_ref[1])],
              'flags': [rng.randrange(2), rng.randrange(2)], 'mvds': []}
    for _ in range(2):
        if rng.random() < spec.mvd_big:
            fields['mvds'].append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
        else:
            fields['mvds'].append((rng.randint(-20, 20), rng.randint(-20, 20)))
    return fields


def encode_unit(unit, fields, ctu_end):
    kind, x4, y4, w4, h4, cu_size, part_idx = unit
    if kind == 'intra':
        return [intra_word(ctu_end, x4, y4, w4, h4, cu_size)]
    if fields['merge']:
        return [pu_word(ctu_end, x4, y4, w4, h4, cu_size, part_idx, 1, index=fields['index'])]
    idc = fields['idc']
    lst = 1 if idc == PRED_L1 else 0
    words = [pu_word(ctu_end, x4, y4, w4, h4, cu_size, part_idx, 0, idc, fields['flags'][lst],
                     fields['refs'][lst], fields['mvds'][lst])]
    if idc == PRED_BI:
        words.append(pu2_word(fields['refs'][1], fields['flags'][1], fields['mvds'][1]))
    return words


def hevc_units(rng, spec, ctu_x, ctu_y, pattern):
    size = spec.ctu_size
    origin_x, origin_y = ctu_x * size, ctu_y * size
    units = []
    all_intra = pattern == 'random' and rng.random() < spec.intra_ctu

    def leaf(x, y, s):
        dx, dy = (x - origin_x) // 4, (y - origin_y) // 4
        if all_intra or (pattern == 'random' and rng.random() < spec.intra):
            units.append(('intra', dx, dy, s // 4, s // 4, s, 0))
            return
        if pattern == 'dense8x4':
            mode = '2NxN'
        elif pattern == 'sparse':
            mode = '2Nx2N'
        else:
            amp = [m for m in PART_MODES if 'n' in m]
            allowed = [m for m in spec.modes if (m not in amp or s >= 16) and (m != 'NxN' or s == 8)]
            mode = rng.choice(allowed)
        for part_idx, (px, py, pw, ph) in enumerate(PART_MODES[mode](s)):
            units.append(('pu', dx + px // 4, dy + py // 4, pw // 4, ph // 4, s, part_idx))

    def quad(x, y, s):
        if x >= spec.width or y >= spec.height:
            return
        outside = x + s > spec.width or y + s > spec.height
        if pattern == 'dense8x4':
            wanted = s > 8
        elif pattern == 'sparse':
            wanted = False
        else:
            wanted = rng.random() < spec.split.get(s, 0.0)
        if s > 8 and (outside or wanted):
            half = s // 2
            for qy in (0, half):
                for qx in (0, half):
                    quad(x + qx, y + qy, half)
        else:
            leaf(x, y, s)
    quad(origin_x, origin_y, size)
    return units


def avc_units(rng, spec, slice_spec):
    params = slice_spec.params
    units = []
    b_slice = params.slice_type == SLICE_B

    def amvp(sub_idc=None):
        idc = sub_idc if sub_idc is not None else (rng.choice([PRED_L0, PRED_L1, PRED_BI]) if b_slice else PRED_L0)
        return {'merge': 0, 'idc': idc,
                'refs': [rng.randrange(params.num_ref[0]), rng.randrange(params.num_ref[1])],
                'flags': [0, 0]}

    def mvds(fields):
        fields = dict(fields)
        fields['mvds'] = [(rng.randint(-12, 12), rng.randint(-12, 12)) for _ in range(2)]
        return fields

    if rng.random() < spec.intra:
        return [(('intra', 0, 0, 4, 4, 16, 0), None)]
    if b_slice:
        kind = rng.choice(['direct16', 'direct16', '16x16', '16x8', '8x16', '8x8', '8x8'])
    else:
        kind = rng.choice(['skip', 'skip', '16x16', '16x8', '8x16', '8x8', '8x8'])
    if kind == 'skip':
        return [(('pu', 0, 0, 4, 4, 16, 0), {'merge': 1, 'index': 0})]
    if kind == 'direct16':
        return [(('pu', x, y, 2, 2, 16, part), {'merge': 1, 'index': 0})
                for part, (x, y) in enumerate([(0, 0), (2, 0), (0, 2), (2, 2)])]
    if kind == '16x16':
        return [(('pu', 0, 0, 4, 4, 16, 0), mvds(amvp()))]
    if kind == '16x8':
        return [(('pu', 0, y, 4, 2, 16, part), mvds(amvp())) for part, y in enumerate((0, 2))]
    if kind == '8x16':
        return [(('pu', x, 0, 2, 4, 16, part), mvds(amvp())) for part, x in enumerate((0, 2))]
    for sub, (sx, sy) in enumerate([(0, 0), (2, 0), (0, 2), (2, 2)]):
        if b_slice and rng.random() < 0.3:
            units.append((('pu', sx, sy, 2, 2, 16, sub), {'merge': 1, 'index': 0}))
            continue
        shared = amvp()
        shape = rng.choice(['8x8', '8x4', '4x8', '4x4'])
        parts = {'8x8': [(0, 0, 2, 2)], '8x4': [(0, 0, 2, 1), (0, 1, 2, 1)],
                 '4x8': [(0, 0, 1, 2), (1, 0, 1, 2)],
                 '4x4': [(0, 0, 1, 1), (1, 0, 1, 1), (0, 1, 1, 1), (1, 1, 1, 1)]}[shape]
        for px, py, pw, ph in parts:
            units.append((('pu', sx + px, sy + py, pw, ph, 16, sub), mvds(shared)))
    return units


def picture_streams(rng, spec, memory, allocator, engines=None, owner=None):
    """Words of one picture for every engine taking part (the first M of the
    given engines in row mode, or the one owner in stream mode), with the
    picture's col buffer."""
    rows = (spec.height + spec.ctu_size - 1) // spec.ctu_size * (spec.ctu_size // 16)
    if spec.col_base is None:
        spec.col_base = allocator.take(rows)
    col_buffer(rng, memory, spec.col_base, spec.width, spec.height, spec.ctu_size, spec.col_style)
    if spec.row_mode:
        share = engines // 2 if spec.row_half else engines
        takers = list(range(share))
    else:
        takers = [owner]
    streams = {k: [pic_word(spec.codec, spec.ctu_size, spec.width, spec.height, spec.col_base,
                            spec.row_mode, spec.row_half)] for k in takers}
    last_slice = {k: None for k in takers}
    for ctu_y in range(spec.rows):
        engine = takers[ctu_y % len(takers)]
        words = streams[engine]
        pattern = spec.row_patterns.get(ctu_y, spec.pattern)
        for ctu_x in range(spec.columns):
            address = ctu_y * spec.columns + ctu_x
            slice_number = spec.slice_index(address)
            slice_spec = spec.slices[slice_number][1]
            if last_slice[engine] != slice_number:
                words.extend(slice_words(slice_spec))
                last_slice[engine] = slice_number
            words.append(ctu_word(ctu_x, ctu_y, spec.ctu_flags(ctu_x, ctu_y)))
            fixed = spec.fixed_units(ctu_x, ctu_y) if spec.fixed_units else None
            if fixed is not None:
                units = fixed
            elif spec.codec == CODEC_AVC:
                units = avc_units(rng, spec, slice_spec)
            else:
                units = [(unit, None if unit[0] == 'intra'
                          else pu_syntax(rng, spec, slice_spec, spec.merge))
                         for unit in hevc_units(rng, spec, ctu_x, ctu_y, pattern)]
            for index, (unit, fields) in enumerate(units):
                words.extend(encode_unit(unit, fields, int(index == len(units) - 1)))
    for words in streams.values():
        words.append(end_word())
    return streams


# CASE OUTPUT
# An engine listed in wake starts again from the word given there after a power-off, so
# the serial numbers of its later records and its registers count from that word, as they
# do on the upper engines after a wake-up. Those results come from a second model run
# without its earlier words.
def run_and_write(output, name, streams, memory, error_addresses=(), holds=(), quiet=(), offs=(), rail=(),
                  wake=None, off_waits=()):
    engines = run_case(streams, memory, error_addresses)
    for engine in engines:
        if engine.violations:
            raise SystemExit('%s: engine %d: %s' % (name, engine.number, engine.violations[0]))
    records = [engine.records for engine in engines]
    status = [engine.status() for engine in engines]
    if wake:
        restarted = [words[wake[number]:] if number in wake else words for number, words in enumerate(streams)]
        for engine in run_case(restarted, memory, error_addresses):
            if engine.number not in wake:
                continue
            if engine.violations:
                raise SystemExit('%s: engine %d after the wake-up: %s' % (name, engine.number, engine.violations[0]))
            before = record_count(streams[engine.number][:wake[engine.number]])
            serial_mask = ~(0xFFFF << 64)
            if [record & serial_mask for record in engine.records] != \
                    [record & serial_mask for record in records[engine.number][before:]]:
                raise SystemExit('%s: engine %d gives other records after the wake-up' % (name, engine.number))
            records[engine.number] = records[engine.number][:before] + engine.records
            status[engine.number] = engine.status()
    folder = os.path.join(output, name)
    os.makedirs(folder, exist_ok=True)
    for number, words in enumerate(streams):
        with open(os.path.join(folder, 'syn%d.hex' % number), 'w') as handle:
            handle.writelines('%016x\n' % word for word in words)
        with open(os.path.join(folder, 'rec%d.hex' % number), 'w') as handle:
            handle.writelines('%032x\n' % record for record in records[number])
    with open(os.path.join(folder, 'col.hex'), 'w') as handle:
        handle.writelines('%010x %032x\n' % (address, memory[address]) for address in sorted(memory))
    with open(os.path.join(folder, 'axi_err.hex'), 'w') as handle:
        handle.writelines('%010x\n' % address for address in sorted(error_addresses))
    with open(os.path.join(folder, 'status.hex'), 'w') as handle:
        for number, (error, discards, pu_count) in enumerate(status):
            handle.write('%d %02x %04x %08x\n' % (number, error, discards, pu_count))
    for file_name, lines, line_format in (('hold.hex', holds, '%x %x %x %x %x\n'),
                                          ('quiet.hex', quiet, '%x %x %x\n'),
                                          ('off.hex', offs, '%x %x %x %x %x\n'),
                                          ('off_wait.hex', off_waits, '%x %x %x %x\n'),
                                          ('rail.hex', rail, '%x %x %x %x\n')):
        path = os.path.join(folder, file_name)
        if lines:
            with open(path, 'w') as handle:
                handle.writelines(line_format % line for line in lines)
        elif os.path.exists(path):
            os.remove(path)
    return engines


def summary(name, engines, streams):
    counts = ' '.join('%d/%d' % (len(words), engine.pu_count) for engine, words in zip(engines, streams))
    cycles = 9 * max(engine.pu_count for engine in engines)
    print('%-17s words/PUs per engine %-30s %6d PU cycles' % (name, counts, cycles))


# Per-engine traffic is built in at least four lanes with their own seeds. With
# fewer engines, engine k takes lanes k, k + N and so on, so every lane of the
# four-engine cases is still sent.
def lane_count(engines):
    return max(4, engines)


def lane_streams(engines, build):
    streams = [[] for _ in range(engines)]
    for lane in range(lane_count(engines)):
        streams[lane % engines].extend(build(lane, lane % engines))
    return streams


# WORKLOAD
def case_workload(engines):
    memory = {}
    allocator = ColAllocator()
    streams = [[] for _ in range(engines)]
    for engine in range(engines):
        rng = random.Random(1000 + engine)
        slice_spec = make_slice(rng, SLICE_B, num_ref=(2, 2), max_merge=5, tmvp=1,
                                distances=[1, 2, -1, -2], mvd_l1_zero=0)
        spec = PictureSpec(width=256, height=64, ctu_size=64, slices=[(0, slice_spec)],
                           pattern='dense8x4', merge=0.5, mvd_big=0.0,
                           col_style=ColStyle(intra=0.1, long_term=0.0, distances=(3, -3, 4, -4, 6, -5)))
        streams[engine] = picture_streams(rng, spec, memory, allocator, owner=engine)[engine]
    return streams, memory


# MIXED HEVC
def engine_words(rng, specs, memory, allocator, engine):
    words = []
    for spec in specs:
        words.extend(picture_streams(rng, spec, memory, allocator, owner=engine)[engine])
    return words


def hevc_mix_pictures(rng, lane):
    def b_slice(**options):
        options.setdefault('max_merge', 5)
        return make_slice(rng, SLICE_B, **options)

    def p_slice(**options):
        options.setdefault('max_merge', 5)
        return make_slice(rng, SLICE_P, **options)

    if lane == 0:
        return [
            PictureSpec(ctu_size=16, width=16, height=64, slices=[(0, b_slice())]),
            PictureSpec(ctu_size=16, width=32, height=48, slices=[(0, b_slice(log2_par_mrg=3))],
                        split={16: 0.9}, modes=['2NxN', 'Nx2N', '2NxN', 'Nx2N', '2Nx2N', 'NxN']),
            PictureSpec(ctu_size=16, width=48, height=32, slices=[(0, p_slice(tmvp=0, log2_par_mrg=4))],
                        split={16: 0.8}, modes=['2NxN', 'Nx2N', '2Nx2N', 'NxN']),
            PictureSpec(ctu_size=16, width=4096, height=32, slices=[(0, b_slice(long_term=0.2))],
                        split={16: 0.1}, modes=['2Nx2N', '2NxN', 'Nx2N', '2NxnU', 'nRx2N']),
            PictureSpec(ctu_size=16, width=64, height=64,
                        slices=[(0, b_slice(long_term=0.3, twin=True)),
                                (6, p_slice(num_ref=(3, 1), twin=True, long_term=0.3))],
                        merge=0.3),
        ]
    if lane == 1:
        return [
            PictureSpec(ctu_size=32, width=32, height=96,
                        slices=[(0, b_slice(long_term=0.3, twin=True, num_ref=(3, 2)))], merge=0.25),
            PictureSpec(ctu_size=32, width=64, height=64,
                        slices=[(0, p_slice(num_ref=(4, 1), long_term=0.25, twin=True))], merge=0.2),
            PictureSpec(ctu_size=32, width=4096, height=64, slices=[(0, b_slice())],
                        split={32: 0.3, 16: 0.2}, intra=0.1),
            PictureSpec(ctu_size=32, width=96, height=64,
                        slices=[(0, p_slice(max_merge=3)), (4, b_slice(tmvp=0, max_merge=4, twin=True))]),
            PictureSpec(ctu_size=32, width=64, height=64,
                        slices=[(0, b_slice(past_only=True, num_ref=(3, 3)))], merge=0.4),
        ]
    if lane == 2:
        two_slices = ColStyle(intra=0.1, long_term=0.0, split_row=4, fixed_mv=(16, -8),
                              distances=(2, -2), second_distances=(4, -4))
        per_list = ColStyle(intra=0.3, long_term=0.4)
        return [
            PictureSpec(ctu_size=64, width=64, height=128, slices=[(0, b_slice())]),
            PictureSpec(ctu_size=64, width=128, height=128,
                        slices=[(0, b_slice(distances=[1, -1, 2, -3, 3, 6]))], col_style=two_slices,
                        merge=0.6),
            PictureSpec(ctu_size=64, width=4096, height=128, slices=[(0, b_slice())],
                        split={64: 0.3, 32: 0.2, 16: 0.2}, intra=0.1),
            PictureSpec(ctu_size=64, width=192, height=64,
                        slices=[(0, b_slice(first_long_term=(0, 1), long_term=0.3))], col_style=per_list,
                        merge=0.6),
            PictureSpec(ctu_size=64, width=192, height=64,
                        slices=[(0, b_slice(first_long_term=(1, 0), long_term=0.3))], col_style=per_list,
                        merge=0.6),
        ]
    return [
        PictureSpec(ctu_size=32, width=128, height=96, tile_columns=(2,), tile_rows=(2,),
                    slices=[(0, b_slice()), (3, b_slice(max_merge=2)), (7, p_slice())]),
        PictureSpec(ctu_size=16, width=64, height=64, tile_columns=(2,), tile_rows=(2,),
                    slices=[(0, b_slice(log2_par_mrg=3)), (9, b_slice(log2_par_mrg=4))],
                    split={16: 0.85}, modes=['2NxN', 'Nx2N']),
        PictureSpec(ctu_size=64, width=128, height=128, slices=[(0, b_slice())], intra=0.25,
                    intra_ctu=0.3, merge=0.8),
        PictureSpec(ctu_size=32, width=64, height=64, slices=[(0, p_slice(tmvp=0, max_merge=2))]),
        PictureSpec(ctu_size=32, width=64, height=32,
                    slices=[(0, b_slice(log2_par_mrg=2)), (1, b_slice(log2_par_mrg=3))],
                    split={32: 1.0, 16: 1.0}, modes=['2NxN', 'Nx2N', 'NxN'], merge=0.8),
        PictureSpec(ctu_size=64, width=200, height=72, slices=[(0, b_slice())], intra=0.15),
    ]


def case_hevc_mix(engines):
    memory = {}
    allocator = ColAllocator()

    def build(lane, engine):
        rng = random.Random(2000 + lane)
        return engine_words(rng, hevc_mix_pictures(rng, lane), memory, allocator, engine)
    return lane_streams(engines, build), memory


# AVC
def avc_pictures(rng):
    def avc_slice(slice_type, **options):
        options.setdefault('num_ref', (rng.randint(1, 3), rng.randint(1, 3)))
        return make_slice(rng, slice_type, codec=CODEC_AVC, **options)

    col_zero_rich = ColStyle(intra=0.2)
    return [
        PictureSpec(codec=CODEC_AVC, ctu_size=16, width=64, height=48,
                    slices=[(0, avc_slice(SLICE_P))], col_style=col_zero_rich),
        PictureSpec(codec=CODEC_AVC, ctu_size=16, width=64, height=48,
                    slices=[(0, avc_slice(SLICE_B))], col_style=col_zero_rich),
        PictureSpec(codec=CODEC_AVC, ctu_size=16, width=80, height=64,
                    slices=[(0, avc_slice(SLICE_P)), (7, avc_slice(SLICE_B))], intra=0.2),
        PictureSpec(codec=CODEC_AVC, ctu_size=16, width=128, height=32,
                    slices=[(0, avc_slice(SLICE_B)), (3, avc_slice(SLICE_B)), (12, avc_slice(SLICE_P))]),
        PictureSpec(codec=CODEC_AVC, ctu_size=16, width=48, height=48,
                    slices=[(0, avc_slice(SLICE_B, num_ref=(1, 1)))], col_style=ColStyle(intra=0.0)),
        PictureSpec(codec=CODEC_AVC, ctu_size=16, width=96, height=48,
                    slices=[(0, avc_slice(SLICE_P)), (8, avc_slice(SLICE_P))]),
        PictureSpec(codec=CODEC_AVC, ctu_size=16, width=64, height=64,
                    slices=[(0, avc_slice(SLICE_B))], intra=0.25),
    ]


def case_avc(engines):
    memory = {}
    allocator = ColAllocator()

    def build(lane, engine):
        rng = random.Random(3000 + lane)
        return engine_words(rng, avc_pictures(rng), memory, allocator, engine)
    return lane_streams(engines, build), memory


# ROW MODE
def row_mode_streams(rng, specs, memory, allocator, engines):
    streams = [[] for _ in range(engines)]
    for spec in specs:
        for engine, words in picture_streams(rng, spec, memory, allocator, engines).items():
            streams[engine].extend(words)
    return streams


def case_row_all(engines):
    rng = random.Random(4000)
    memory = {}
    allocator = ColAllocator()
    specs = [
        PictureSpec(ctu_size=64, width=512, height=256, slices=[(0, make_slice(rng, SLICE_B))],
                    split={64: 0.7, 32: 0.4, 16: 0.3}, row_mode=1),
        PictureSpec(ctu_size=64, width=480, height=320,
                    slices=[(0, make_slice(rng, SLICE_B)), (20, make_slice(rng, SLICE_P))],
                    split={64: 0.6, 32: 0.4, 16: 0.3}, row_mode=1),
        PictureSpec(ctu_size=64, width=256, height=256, slices=[(0, make_slice(rng, SLICE_B))],
                    split={64: 0.6, 32: 0.4, 16: 0.3}, row_patterns={2: 'dense8x4', 3: 'dense8x4'},
                    row_mode=1),
        PictureSpec(ctu_size=64, width=256, height=192, slices=[(0, make_slice(rng, SLICE_B))],
                    split={64: 0.6, 32: 0.4, 16: 0.3}, row_patterns={0: 'sparse'}, row_mode=1),
        PictureSpec(ctu_size=32, width=1024, height=128,
                    slices=[(0, make_slice(rng, SLICE_B)), (40, make_slice(rng, SLICE_B, max_merge=3))],
                    split={32: 0.5, 16: 0.3}, row_mode=1),
    ]
    return row_mode_streams(rng, specs, memory, allocator, engines), memory


# row_half 1 puts the rows on the lower half of the engines (engines 0 and 1 of four, or
# engine 0 alone of two, which then hands each bottom line over to itself), while the
# upper engines decode their own streams.
def case_row_half(engines):
    rng = random.Random(5200)
    memory = {}
    allocator = ColAllocator()
    specs = [
        PictureSpec(ctu_size=64, width=256, height=256, slices=[(0, make_slice(rng, SLICE_B))],
                    split={64: 0.6, 32: 0.4, 16: 0.3}, row_patterns={3: 'sparse'}, row_mode=1, row_half=1),
        PictureSpec(ctu_size=32, width=168, height=136,
                    slices=[(0, make_slice(rng, SLICE_B)), (14, make_slice(rng, SLICE_P))],
                    split={32: 0.5, 16: 0.3}, row_patterns={1: 'dense8x4', 2: 'sparse'},
                    row_mode=1, row_half=1),
        PictureSpec(ctu_size=16, width=64, height=96, slices=[(0, make_slice(rng, SLICE_B))],
                    split={16: 0.4}, row_mode=1, row_half=1),
    ]
    streams = row_mode_streams(rng, specs, memory, allocator, engines)
    for engine in range(engines // 2):
        stream_picture = PictureSpec(ctu_size=64, width=192, height=128, slices=[(0, make_slice(rng, SLICE_B))],
                                     split={64: 0.6, 32: 0.4, 16: 0.3})
        streams[engine].extend(engine_words(rng, [stream_picture], memory, allocator, engine))
    for engine in range(engines // 2, engines):
        upper_pictures = [
            PictureSpec(ctu_size=32, width=128, height=96, slices=[(0, make_slice(rng, SLICE_B))],
                        split={32: 0.5, 16: 0.3}),
            PictureSpec(ctu_size=64, width=128, height=128, slices=[(0, make_slice(rng, SLICE_P))],
                        split={64: 0.6, 32: 0.4, 16: 0.3}),
        ]
        streams[engine].extend(engine_words(rng, upper_pictures, memory, allocator, engine))
    return streams, memory


# Pictures over all engines alternate with row_half pictures on the lower half, and the
# upper engines decode a short stream-mode picture during each half picture. Each picture
# ends with a dense row on engine 1 that hands its line on, so engine 1 takes the next
# PIC word while that line is still to leave, and the route must not switch under it.
# With late_rows, a picture over all engines has two more rows and ends on engine 0, so
# the last engine's line to engine 0 is still to come when engine 1 has finished.
def case_row_switch(engines, late_rows=False):
    rng = random.Random(5600)
    memory = {}
    allocator = ColAllocator()
    streams = [[] for _ in range(engines)]
    for index in range(5):
        half = index % 2
        share = engines // 2 if half else engines
        rows = 2 * share + 1 if half or late_rows else 2 * share - 1
        last_handing_row = max(row for row in range(rows - 1) if row % share == 1 % share)
        spec = PictureSpec(ctu_size=32, width=128, height=32 * rows, slices=[(0, make_slice(rng, SLICE_B))],
                           split={32: 0.5, 16: 0.3}, row_patterns={last_handing_row: 'dense8x4'},
                           row_mode=1, row_half=half)
        for engine, words in picture_streams(rng, spec, memory, allocator, engines).items():
            streams[engine].extend(words)
        if half:
            for engine in range(engines // 2, engines):
                stream_picture = PictureSpec(ctu_size=32, width=64, height=32,
                                             slices=[(0, make_slice(rng, SLICE_P))], split={32: 0.3})
                streams[engine].extend(engine_words(rng, [stream_picture], memory, allocator, engine))
    return streams, memory


# ERRORS
def word_kind(word):
    return word >> 61


def is_ctu_end(word):
    return (word >> 60) & 1


def mutate_first(words, start, test, change):
    for index in range(start, len(words)):
        if test(words, index):
            change(words, index)
            return index
    raise SystemExit('no word to mutate')


def merge_pu(words, index):
    word = words[index]
    return word_kind(word) == WORD_PU and (word >> 39) & 1 and not is_ctu_end(word)


def uni_amvp_pu(words, index):
    word = words[index]
    return (word_kind(word) == WORD_PU and not (word >> 39) & 1 and (word >> 37) & 3 != PRED_BI
            and not is_ctu_end(word))


def bi_amvp_pu(words, index):
    word = words[index]
    return (word_kind(word) == WORD_PU and not (word >> 39) & 1 and (word >> 37) & 3 == PRED_BI
            and not is_ctu_end(word))


def set_field(word, high, low, value):
    mask = ((1 << (high - low + 1)) - 1) << low
    return (word & ~mask) | (value << low)


def case_errors(engines):
    memory = {}
    allocator = ColAllocator()

    def build(lane, engine):
        rng = random.Random(6000 + lane)
        words = []

        # before the first PIC
        garbage = [slice_word(SliceParams(slice_type=SLICE_P)), ctu_word(0, 0, (0, 0, 0, 0)),
                   pu_word(0, 0, 0, 2, 2, 8, 0, 1), end_word(), scale_word(0, 0, ScaleEntry())]
        words.extend(garbage[:2 + lane])

        # malformed PUs inside a picture
        spec = PictureSpec(ctu_size=32, width=64, height=64, merge=0.4,
                           slices=[(0, make_slice(rng, SLICE_B, max_merge=3, num_ref=(2, 2)))])
        picture = picture_streams(rng, spec, memory, allocator, owner=engine)[engine]
        start = 10 + 3 * lane
        at = mutate_first(picture, start, merge_pu,
                          lambda w, i: w.__setitem__(i, set_field(w[i], 34, 32, 3 + lane % 5)))
        at = mutate_first(picture, at + 1, uni_amvp_pu,
                          lambda w, i: w.__setitem__(i, set_field(w[i], 35, 32, 2 + lane)))
        at = mutate_first(picture, at + 1, bi_amvp_pu, lambda w, i: w.pop(i + 1))
        at = mutate_first(picture, at + 1, merge_pu,
                          lambda w, i: w.insert(i + 1, pu2_word(0, 0, (5, -5))))
        at = mutate_first(picture, at + 2, uni_amvp_pu,
                          lambda w, i: w.__setitem__(i, set_field(w[i], 38, 37, 3)))
        words.extend(picture)

        # after END
        words.extend([pu_word(0, 0, 0, 2, 2, 8, 0, 1), ctu_word(1, 0, (1, 0, 0, 0)), end_word()][:1 + lane % 3])

        # unsupported AVC picture
        words.append(pic_word(CODEC_AVC, 32, 64, 64, 0x800, ctu_code=1))

        # PUs before any CTU and outside the CTU or the picture
        spec = PictureSpec(ctu_size=32, width=16, height=64, merge=0.3,
                           slices=[(0, make_slice(rng, SLICE_P, num_ref=(2, 1)))])
        picture = picture_streams(rng, spec, memory, allocator, owner=engine)[engine]
        first_ctu = next(i for i, w in enumerate(picture) if word_kind(w) == WORD_CTU)
        picture[first_ctu + 1:first_ctu + 1] = [
            pu_word(0, 4, 0, 2, 2, 8, 0, 0, PRED_L0, 0, 0, (3, 3)),
            pu_word(0, 6, 2, 4, 2, 16, 0, 1, index=0)]
        picture[first_ctu:first_ctu] = [pu_word(0, 0, 0, 2, 2, 8, 0, 1, index=0)]
        mutate_first(picture, first_ctu + 4, uni_amvp_pu,
                     lambda w, i: w.__setitem__(i, set_field(w[i], 38, 37, PRED_BI)))
        words.extend(picture)

        # unsupported AVC slices
        for unsupported in (SliceParams(slice_type=SLICE_P, num_ref=(1, 1), avc_field=1),
                            SliceParams(slice_type=SLICE_B, num_ref=(1, 1), avc_direct_spatial=0)):
            col_base = allocator.take(2)
            col_buffer(rng, memory, col_base, 32, 32, 16, ColStyle())
            words.append(pic_word(CODEC_AVC, 16, 32, 32, col_base))
            words.append(slice_word(unsupported))

        # PIC inside a picture, after the first CTU row
        spec = PictureSpec(ctu_size=64, width=128, height=128, slices=[(0, make_slice(rng, SLICE_B))])
        picture = picture_streams(rng, spec, memory, allocator, owner=engine)[engine]
        second_row = next(i for i, w in enumerate(picture) if word_kind(w) == WORD_CTU and (w >> 45) & 0xFF == 1)
        words.extend(picture[:second_row])

        # valid traffic
        rng_avc = random.Random(6100 + lane)
        spec = PictureSpec(codec=CODEC_AVC, ctu_size=16, width=48, height=32,
                           slices=[(0, make_slice(rng_avc, SLICE_B, codec=CODEC_AVC, num_ref=(2, 2)))])
        words.extend(picture_streams(rng_avc, spec, memory, allocator, owner=engine)[engine])
        spec = PictureSpec(ctu_size=64, width=128, height=64, slices=[(0, make_slice(rng, SLICE_B))])
        words.extend(picture_streams(rng, spec, memory, allocator, owner=engine)[engine])
        return words
    return lane_streams(engines, build), memory


# PICTURE CUT IN ITS FIRST ROW
# A PIC word arrives after the first four to six CTUs of a wide picture's first row, whose
# lines are then written but not yet loaded. The next picture starts in stream mode, so its
# PIC word must empty those entries before the next picture's own rows use them.
def case_pic_cut(engines):
    memory = {}
    allocator = ColAllocator()

    def build(lane, engine):
        rng = random.Random(6400 + lane)
        spec = PictureSpec(ctu_size=64, width=512, height=128, slices=[(0, make_slice(rng, SLICE_B))])
        picture = picture_streams(rng, spec, memory, allocator, owner=engine)[engine]
        ctu_words = [index for index, word in enumerate(picture) if word_kind(word) == WORD_CTU]
        words = picture[:ctu_words[4 + lane % 3]]
        specs = [PictureSpec(ctu_size=16, width=64, height=64, slices=[(0, make_slice(rng, SLICE_B))]),
                 PictureSpec(ctu_size=32, width=128, height=64, slices=[(0, make_slice(rng, SLICE_P))])]
        words.extend(engine_words(rng, specs, memory, allocator, engine))
        return words
    return lane_streams(engines, build), memory


# AXI ERRORS
def case_axi(engines):
    memory = {}
    allocator = ColAllocator()

    def build(lane, engine):
        rng = random.Random(7000 + lane)
        return engine_words(rng, hevc_mix_pictures(rng, lane), memory, allocator, engine)
    streams = lane_streams(engines, build)

    # Errors go on bottom-right blocks that merge PUs chose, and on a few centre blocks.
    lanes = lane_count(engines) // engines
    errors = set()
    rng = random.Random(7100)
    for engine in run_case(streams, memory, tracing=True):
        bottom_right = []
        centre = []
        for pu, merge, notes, motion, col_base in engine.trace:
            for lst, (kind, bx, by) in sorted(notes.get('col', {}).items()):
                address = col_base * 4096 + by * 4096 + bx * 16
                if merge and notes.get('candidate') == 'Col' and kind == 'bottom_right':
                    bottom_right.append(address)
                elif kind == 'centre':
                    centre.append(address)
        errors.update(rng.sample(sorted(set(bottom_right)), 2 * lanes))
        errors.update(rng.sample(sorted(set(centre)), lanes))
    return streams, memory, sorted(errors)


# SHORT STREAMS
# Each engine takes the given number of pictures, two by default, so that a reset or an
# off request can land while it still decodes. Pictures are dealt out in rounds, so with
# two engines at two pictures each, engine k takes lanes k and k + 2.
def short_case(seed, engines, pictures=None, slice_type=SLICE_B):
    pictures = pictures or [2] * engines
    memory = {}
    allocator = ColAllocator(first=0x1000 + (seed % 100) * 0x40)
    streams = [[] for _ in range(engines)]
    lane = 0
    for turn in range(max(pictures)):
        for engine in range(engines):
            if turn < pictures[engine]:
                rng = random.Random(seed + lane)
                spec = PictureSpec(ctu_size=64, width=128, height=64, split={64: 0.8, 32: 0.5, 16: 0.3},
                                   slices=[(0, make_slice(rng, slice_type))])
                streams[engine].extend(picture_streams(rng, spec, memory, allocator, owner=engine)[engine])
                lane += 1
    return streams, memory


# The upper streams end first, and the lower engines decode on through the off sequence.
def case_power_before(engines):
    return short_case(8000, engines, [3 if engine < engines // 2 else 1 for engine in range(engines)])


def case_power_after(engines):
    return short_case(8010, engines)


def case_resets(engines):
    return short_case(9000, engines)


# AMVP SAME PICTURE
def amvp_same_picture_words(col_base):
    """A 16x32 picture of two CTUs. The PUs at x = 0 have no A neighbours, so
    their second AMVP pass runs over B0, B1 and B2 and finds a reference with
    the target's pic_id. tb 75 would turn 1024 into 1020 if it were scaled."""
    target = ScaleEntry(75, reciprocal(75), 0, 4)
    params = SliceParams(slice_type=SLICE_B, num_ref=(2, 2), max_merge=5, tmvp=0)
    return [
        pic_word(CODEC_HEVC, 16, 16, 32, col_base),
        slice_word(params),
        scale_word(0, 0, target),
        scale_word(0, 1, ScaleEntry(2, reciprocal(2), 0, 7)),
        scale_word(1, 0, ScaleEntry(-3, reciprocal(-3), 0, 9)),
        scale_word(1, 1, target),
        ctu_word(0, 0, (0, 0, 0, 0)),
        pu_word(0, 0, 0, 2, 2, 8, 0, 0, PRED_L0, 0, 0, (1000, -600)),
        pu_word(0, 2, 0, 2, 2, 8, 0, 0, PRED_L1, 0, 1, (24, 40)),
        pu_word(0, 0, 2, 2, 2, 8, 0, 0, PRED_L0, 1, 0, (5, 5)),
        pu_word(1, 2, 2, 2, 2, 8, 0, 0, PRED_L0, 0, 0, (-2000, 3000)),
        ctu_word(0, 1, (0, 1, 0, 0)),
        pu_word(0, 0, 0, 2, 2, 8, 0, 0, PRED_L0, 1, 0, (-7, 3)),
        intra_word(0, 2, 0, 2, 2, 8),
        intra_word(0, 0, 2, 2, 2, 8),
        intra_word(1, 2, 2, 2, 2, 8),
        end_word(),
    ]


def case_amvp_same_picture(engines):
    rng = random.Random(9500)
    memory = {}
    allocator = ColAllocator()
    streams = []
    for _ in range(engines):
        col_base = allocator.take(2)
        col_buffer(rng, memory, col_base, 16, 32, 16, ColStyle())
        streams.append(amvp_same_picture_words(col_base))
    return streams, memory


# COMBINED MERGE PAIRS
# One 32x32 picture with CTU 16 per setup. The 8x8 merge PU at (16, 16) takes merge_idx 4 and
# sees A1, B1 and B0, then A0 or the temporal candidate, so four original candidates leave room
# for exactly one combined candidate. Each neighbour is an 8x8 AMVP PU of one list, and every
# earlier pair repeats a picture and vector or misses a list, so the pair of the setup is taken.
# Twin entries hold the same picture under a second reference index.
PAIR_PICTURES = {'X': ScaleEntry(2, reciprocal(2), 0, 3), 'Y': ScaleEntry(-2, reciprocal(-2), 0, 5),
                 'Z': ScaleEntry(-4, reciprocal(-4), 0, 6), 'W': ScaleEntry(4, reciprocal(4), 0, 7)}

# pair, tmvp, list 0 and list 1 pictures, then A1, B1, B0 and A0 as (list, ref_idx, vector)
PAIR_SETUPS = [
    (8, 0, 'YW', 'Y', (0, 0, (0, 0)), (0, 0, (-7, 2)), (0, 1, (0, 0)), (1, 0, (0, 0))),
    (9, 0, 'X', 'XY', (1, 0, (0, 0)), (1, 0, (5, -3)), (1, 1, (0, 0)), (0, 0, (0, 0))),
    (10, 0, 'YYW', 'Y', (0, 0, (0, 0)), (0, 1, (0, 0)), (0, 2, (0, 0)), (1, 0, (0, 0))),
    (11, 0, 'X', 'XXZ', (1, 0, (0, 0)), (1, 1, (0, 0)), (1, 2, (0, 0)), (0, 0, (0, 0))),
    (11, 1, 'X', 'YXX', (1, 1, (0, 0)), (1, 2, (0, 0)), (1, 1, (9, 4)), None),
    (10, 1, 'XYY', 'Y', (0, 1, (0, 0)), (0, 2, (0, 0)), (0, 1, (-6, 11)), None),
]


def merge_pair_words(setup, col_base, memory):
    pair, tmvp, names0, names1, a1, b1, b0, a0 = setup
    lists = ([PAIR_PICTURES[name] for name in names0], [PAIR_PICTURES[name] for name in names1])
    used = lists[0] + lists[1]
    params = SliceParams(slice_type=SLICE_B, num_ref=(len(lists[0]), len(lists[1])), max_merge=5,
                         tmvp=tmvp, col_from_l0=1, no_backward=int(all(p.tb >= 0 for p in used)))
    words = [pic_word(CODEC_HEVC, 16, 32, 32, col_base), slice_word(params)]
    for lst in (0, 1):
        words.extend(scale_word(lst, ref_idx, entry) for ref_idx, entry in enumerate(lists[lst]))

    # NEIGHBOURS
    targets = {}

    def unit(ctu_end, x4, y4, neighbour):
        if neighbour is None:
            return intra_word(ctu_end, x4, y4, 2, 2, 8)
        lst, ref_idx, vector = neighbour
        targets[len(words)] = (lst, vector)
        return pu_word(ctu_end, x4, y4, 2, 2, 8, 0, 0, PRED_L1 if lst else PRED_L0, 0, ref_idx)

    words.append(ctu_word(0, 0, (0, 0, 0, 0)))
    for index, (x4, y4) in enumerate(((0, 0), (2, 0), (0, 2), (2, 2))):
        words.append(intra_word(int(index == 3), x4, y4, 2, 2, 8))
    words.append(ctu_word(1, 0, (1, 0, 0, 0)))
    words.extend([intra_word(0, 0, 0, 2, 2, 8), intra_word(0, 2, 0, 2, 2, 8)])
    words.append(unit(0, 0, 2, b1))
    words.append(unit(1, 2, 2, b0))
    words.append(ctu_word(0, 1, (0, 1, 1, 0)))
    words.append(intra_word(0, 0, 0, 2, 2, 8))
    words.append(unit(0, 2, 0, a1))
    words.append(intra_word(0, 0, 2, 2, 2, 8))
    words.append(unit(1, 2, 2, a0))

    # MERGE PU
    words.append(ctu_word(1, 1, (1, 1, 0, 1)))
    words.append(pu_word(0, 0, 0, 2, 2, 8, 0, 1, index=4))
    words.extend([intra_word(0, 2, 0, 2, 2, 8), intra_word(0, 0, 2, 2, 2, 8), intra_word(1, 2, 2, 2, 2, 8)])
    words.append(end_word())

    # Each MVD is the target less the predictor, which a model run up to the PU gives.
    for index in sorted(targets):
        lst, vector = targets[index]
        engine = run_case([words[:index + 1] + [end_word()]], memory, tracing=True)[0]
        predictor = engine.trace[-1][3].mv(lst)
        mvd = tuple((v - p) & 0xFFFF for v, p in zip(vector, predictor))
        words[index] = set_field(set_field(words[index], 31, 16, mvd[0]), 15, 0, mvd[1])

    # The merge PU must take the named pair. The temporal candidate of a zero-vector collocated
    # picture has reference index 0 and vector 0 in both lists.
    first, second = COMBINED_ORDER[pair]
    candidates = [a1, b1, b0, a0 or (None, 0, (0, 0))]
    _, _, notes, motion, _ = run_case([words], memory, tracing=True)[0].trace[-1]
    expected = (1, 1) + candidates[first][1:] + candidates[second][1:]
    got = (motion.pred0, motion.pred1, motion.ref0, motion.mv0, motion.ref1, motion.mv1)
    if notes['candidate'] != 'Combined' or got != expected:
        raise SystemExit('merge_pairs: pair %d not taken, got %s %s' % (pair, notes['candidate'], got))
    return words


def case_merge_pairs(engines):
    rng = random.Random(9700)
    memory = {}
    allocator = ColAllocator()
    streams = []
    for engine in range(engines):
        words = []
        for setup in PAIR_SETUPS:
            col_base = allocator.take(2)
            col_buffer(rng, memory, col_base, 32, 32, 16,
                       ColStyle(intra=0.0, long_term=0.0, fixed_mv=(0, 0)))
            words.extend(merge_pair_words(setup, col_base, memory))
        streams.append(words)
    return streams, memory


# COLLOCATED CORNERS
def edge_pictures(rng):
    def b_slice(**options):
        return make_slice(rng, SLICE_B, **options)

    # A collocated distance of 9 or 10 differs from tb 1 or 2 in bit 3 alone.
    near_tb = ColStyle(intra=0.05, long_term=0.0, distances=(9, 10, -9, -10), big=0.5)
    return [
        PictureSpec(ctu_size=16, width=16, height=2048, slices=[(0, b_slice())], split={16: 0.0},
                    intra=0.05, merge=0.6, col_style=ColStyle(intra=0.05, big=0.5)),
        PictureSpec(ctu_size=32, width=256, height=128,
                    slices=[(0, b_slice(distances=[1, 2, -1, -2], long_term=0.0))],
                    split={32: 0.5, 16: 0.3}, intra=0.0, merge=0.5, col_style=near_tb),
    ]


# In the middle row of a full-width picture, every above-row entry is written while the entry
# 64 or 128 places to its right still holds the line of the row above.
def wide_picture(rng):
    return PictureSpec(ctu_size=64, width=4096, height=192, slices=[(0, make_slice(rng, SLICE_B))],
                       split={64: 0.3, 32: 0.2, 16: 0.2}, intra=0.05, merge=0.6)


def case_hevc_edges(engines):
    memory = {}
    allocator = ColAllocator()
    streams = []
    generators = []
    for engine in range(engines):
        rng = random.Random(9600 + engine)
        streams.append(engine_words(rng, edge_pictures(rng), memory, allocator, engine))
        generators.append(rng)

    # Wide pictures go last, so the earlier pictures and their buffers stay as they were.
    for engine, rng in enumerate(generators):
        streams[engine].extend(engine_words(rng, [wide_picture(rng)], memory, allocator, engine))
    return streams, memory


# MALFORMED PU AREAS
# A malformed PU is written as intra over its blocks inside both the CTU and the picture,
# and over nothing else, so the PUs after it in the CTU still see their neighbours. In each
# setup below one PU reads a neighbour that lies next to a malformed PU's area.
def malformed_below_words(col_base):
    """A 32x32 P picture of CTU 16. In CTU (1, 1) a 4x4 merge PU at x4 2, y4 4 lies wholly
    below the CTU. The AMVP CU at (16, 24) after it has A1 in the CTU at its left and B0 in
    the CU at (24, 16), and takes B0 with mvp_flag 1."""
    return [
        pic_word(CODEC_HEVC, 16, 32, 32, col_base),
        slice_word(SliceParams(slice_type=SLICE_P, num_ref=(1, 1), max_merge=5, tmvp=0, col_from_l0=0)),
        scale_word(0, 0, ScaleEntry(3, reciprocal(3), 0, 1)),
        ctu_word(0, 0, (0, 0, 0, 0)),
        pu_word(0, 0, 0, 2, 4, 16, 0, 0, PRED_L0, 0, 0, (100, -36)),
        pu_word(1, 2, 0, 2, 4, 16, 1, 0, PRED_L0, 0, 0, (107, -37)),
        ctu_word(1, 0, (1, 0, 0, 0)),
        pu_word(0, 0, 0, 2, 4, 16, 0, 0, PRED_L0, 0, 0, (107, -37)),
        pu_word(1, 2, 0, 2, 4, 16, 1, 0, PRED_L0, 0, 0, (114, -38)),
        ctu_word(0, 1, (0, 1, 1, 0)),
        pu_word(1, 0, 0, 4, 4, 16, 0, 0, PRED_L0, 0, 0, (5, 5)),
        ctu_word(1, 1, (1, 1, 0, 1)),
        pu_word(0, 0, 0, 2, 2, 8, 0, 0, PRED_L0, 0, 0, (0, 0)),
        pu_word(0, 2, 0, 2, 2, 8, 0, 0, PRED_L0, 1, 0, (3, 0)),
        pu_word(0, 2, 4, 1, 1, 8, 0, 1, index=0),
        pu_word(0, 0, 2, 2, 2, 8, 0, 0, PRED_L0, 1, 0, (6, 0)),
        pu_word(1, 2, 2, 2, 2, 8, 0, 0, PRED_L0, 0, 0, (9, 0)),
        end_word(),
    ]


def malformed_past_width_words(col_base):
    """A 24x32 P picture of CTU 16. CTU (1, 1) starts with a 4x4 merge PU at x 28, inside the
    CTU and right of the picture. The merge CU at (16, 24) takes A1, the left CTU at
    (15, 31), whose motion differs from B1's."""
    return [
        pic_word(CODEC_HEVC, 16, 24, 32, col_base),
        slice_word(SliceParams(slice_type=SLICE_P, num_ref=(1, 1), max_merge=5, tmvp=0, col_from_l0=0)),
        scale_word(0, 0, ScaleEntry(3, reciprocal(3), 0, 1)),
        ctu_word(0, 0, (0, 0, 0, 0)),
        pu_word(0, 0, 0, 2, 4, 16, 0, 0, PRED_L0, 0, 0, (100, -36)),
        pu_word(1, 2, 0, 2, 4, 16, 1, 0, PRED_L0, 0, 0, (107, -37)),
        ctu_word(1, 0, (1, 0, 0, 0)),
        pu_word(0, 0, 0, 2, 2, 8, 0, 0, PRED_L0, 0, 0, (20, 5)),
        pu_word(1, 0, 2, 2, 2, 8, 0, 0, PRED_L0, 1, 0, (-3, 9)),
        ctu_word(0, 1, (0, 1, 1, 0)),
        pu_word(1, 0, 0, 4, 4, 16, 0, 0, PRED_L0, 0, 0, (40, 12)),
        ctu_word(1, 1, (1, 1, 0, 1)),
        pu_word(0, 3, 3, 1, 1, 8, 0, 1, index=0),
        pu_word(0, 0, 0, 2, 2, 8, 0, 0, PRED_L0, 1, 0, (-25, 30)),
        pu_word(1, 0, 2, 2, 2, 8, 0, 1, index=0),
        end_word(),
    ]


def malformed_right_below_words(col_base):
    """A 32x16 P picture of CTU 16. In CTU (1, 0) a 16x40 PU at x4 5, y4 6 lies wholly right
    of and below the CTU. The merge CU at (16, 8) after it has B2 alone, the left CTU at
    (15, 7), since A1, B1 and B0 are intra and A0 is below the picture."""
    return [
        pic_word(CODEC_HEVC, 16, 32, 16, col_base),
        slice_word(SliceParams(slice_type=SLICE_P, num_ref=(1, 1), max_merge=5, tmvp=0, col_from_l0=0)),
        scale_word(0, 0, ScaleEntry(3, reciprocal(3), 0, 1)),
        ctu_word(0, 0, (0, 0, 0, 0)),
        pu_word(0, 0, 0, 2, 2, 8, 0, 0, PRED_L0, 0, 0, (-12, 44)),
        pu_word(0, 2, 0, 2, 2, 8, 0, 0, PRED_L0, 0, 0, (31, -9)),
        intra_word(0, 0, 2, 2, 2, 8),
        intra_word(1, 2, 2, 2, 2, 8),
        ctu_word(1, 0, (1, 0, 0, 0)),
        intra_word(0, 0, 0, 2, 2, 8),
        intra_word(0, 2, 0, 2, 2, 8),
        pu_word(0, 5, 6, 4, 10, 8, 0, 0, PRED_L0, 0, 0, (1, 1)),
        pu_word(0, 0, 2, 2, 2, 8, 0, 1, index=0),
        intra_word(1, 2, 2, 2, 2, 8),
        end_word(),
    ]


# Setup, picture size, the reading PU's record and MVD (None for merge), the record of the
# neighbour it must take, and that of the one it takes if that neighbour reads as intra
# (None for the zero candidate).
MALFORMED_SETUPS = [
    (malformed_below_words, 32, 32, 7, (6, 0), 6, 4),
    (malformed_past_width_words, 24, 32, 6, None, 4, 5),
    (malformed_right_below_words, 32, 16, 2, None, 1, None),
]


def check_malformed_setup(setup, words, memory):
    _, _, _, reader, mvd, taken, other = setup
    trace = run_case([words], memory, tracing=True)[0].trace
    got = trace[reader][3]
    wanted = trace[taken][3]
    if mvd is None:
        follows = got == wanted
    else:
        follows = got.mv0 == (wanted.mv0[0] + mvd[0], wanted.mv0[1] + mvd[1])
    apart = other is None or trace[other][3].mv0 != wanted.mv0
    if not (follows and apart and wanted.inter):
        raise SystemExit('malformed_area: %s does not read its neighbour as planned' % setup[0].__name__)


def record_count(words):
    """Records of a stream with no malformed word: one for each PU word and each END."""
    return sum(1 for word in words if word_kind(word) in (WORD_PU, WORD_END))


def ctu_groups(words):
    """Index of each CTU word with the indices of its PU and INTRA words."""
    groups = []
    for index, word in enumerate(words):
        if word_kind(word) == WORD_CTU:
            groups.append((index, []))
        elif word_kind(word) in (WORD_PU, WORD_INTRA) and groups:
            groups[-1][1].append(index)
    return groups


def outside_word(rng, size, origin, picture_size):
    """A PU word wholly outside the CTU or the picture, or None where the CTU gives no room.
    Positions below or right of the CTU need x4 or y4 past the CTU, which a 64 CTU lacks."""
    blocks = size // 4
    inside = [min(blocks, (picture_size[axis] - origin[axis]) // 4) for axis in (0, 1)]
    choices = []
    if blocks < 16:
        choices += ['below', 'right', 'right_below']
    if inside[0] < blocks:
        choices.append('past_width')
    if inside[1] < blocks:
        choices.append('past_height')
    if not choices:
        return None
    where = rng.choice(choices)
    x4, y4 = rng.randrange(min(16, blocks)), rng.randrange(min(16, blocks))
    if where in ('right', 'right_below'):
        x4 = rng.randrange(blocks, 16)
    if where in ('below', 'right_below'):
        y4 = rng.randrange(blocks, 16)
    if where == 'past_width':
        x4 = rng.randrange(inside[0], blocks)
    if where == 'past_height':
        y4 = rng.randrange(inside[1], blocks)
    w4, h4 = rng.randint(1, 16), rng.randint(1, 16)
    if rng.random() < 0.5:
        return pu_word(0, x4, y4, w4, h4, 8, 0, 1, index=0)
    return pu_word(0, x4, y4, w4, h4, 8, 0, 0, PRED_L0, rng.randrange(2), 0, (rng.randint(-9, 9), 0))


def cu_origin(word):
    cu_size = 8 << bits(word, 43, 42)
    cu4 = cu_size // 4
    return bits(word, 59, 56) // cu4 * cu4, bits(word, 55, 52) // cu4 * cu4, cu_size


def widened_word(rng, word, size, origin, picture_size):
    """One PU word over the CU of the given word that runs past the CTU's or the picture's
    right or bottom edge, or None where the CU ends on neither."""
    cu_x4, cu_y4, cu_size = cu_origin(word)
    cu4 = cu_size // 4
    right = cu_x4 + cu4 == size // 4 or origin[0] + 4 * (cu_x4 + cu4) == picture_size[0]
    bottom = cu_y4 + cu4 == size // 4 or origin[1] + 4 * (cu_y4 + cu4) == picture_size[1]
    w4 = h4 = cu4
    if right and cu4 < 16 and rng.random() < 0.7:
        w4 = rng.randint(cu4 + 1, 16)
    if bottom and cu4 < 16 and (w4 == cu4 or rng.random() < 0.4):
        h4 = rng.randint(cu4 + 1, 16)
    if (w4, h4) == (cu4, cu4):
        return None
    return pu_word(0, cu_x4, cu_y4, w4, h4, cu_size, 0, 1, index=0)


def add_malformed(rng, words, spec):
    """Puts a PU wholly outside the CTU or the picture into some CTUs, and turns some CUs on
    the CTU's or the picture's right or bottom edge into one PU that runs past that edge.
    The last CU of a CTU stays, so that its ctu_end still closes the CTU."""
    words = list(words)
    size = spec.ctu_size
    picture_size = (spec.width, spec.height)
    for ctu_index, units in reversed(ctu_groups(words)):
        ctu = words[ctu_index]
        origin = (bits(ctu, 60, 53) * size, bits(ctu, 52, 45) * size)
        cus = []
        for index in units:
            if not cus or cu_origin(words[index]) != cu_origin(words[cus[-1][0]]):
                cus.append([index])
            else:
                cus[-1].append(index)
        choice = rng.random()
        if choice < 0.5:
            word = outside_word(rng, size, origin, picture_size)
            if word is not None:
                words.insert(rng.choice(units), word)
        elif choice < 0.8 and len(cus) > 1:
            number = rng.randrange(len(cus) - 1)
            word = widened_word(rng, words[cus[number][0]], size, origin, picture_size)
            if word is not None:
                words[cus[number][0]:cus[number + 1][0]] = [word]
    return words


def case_malformed_area(engines):
    memory = {}
    allocator = ColAllocator()

    def build(lane, engine):
        rng = random.Random(9900 + lane)
        words = []
        if lane < len(MALFORMED_SETUPS):
            setup = MALFORMED_SETUPS[lane]
            col_base = allocator.take(2)
            col_buffer(rng, memory, col_base, setup[1], setup[2], 16, ColStyle())
            words = setup[0](col_base)
            check_malformed_setup(setup, words, memory)
        specs = [
            PictureSpec(ctu_size=16, width=40, height=40, slices=[(0, make_slice(rng, SLICE_B))],
                        split={16: 0.5}, intra=0.1),
            PictureSpec(ctu_size=32, width=104, height=72, slices=[(0, make_slice(rng, SLICE_P, max_merge=5))],
                        split={32: 0.5, 16: 0.5}, intra=0.1),
            PictureSpec(ctu_size=64, width=136, height=72, slices=[(0, make_slice(rng, SLICE_B))],
                        split={64: 0.8, 32: 0.5, 16: 0.4}, intra=0.1),
        ]
        for spec in specs:
            picture = picture_streams(rng, spec, memory, allocator, owner=engine)[engine]
            words.extend(add_malformed(rng, picture, spec))
        return words
    return lane_streams(engines, build), memory


# TEMPORAL-ONLY CTUS
# The CUs of a CTU in z-order: intra CUs of the given size, and inter CUs at the given
# corners and size, each split into two merge PUs (2NxN) with merge_idx 0. With the CTU
# flags clear, every spatial neighbour of those PUs is intra or unavailable, so each takes
# the temporal candidate of its own block or of the block at its bottom right.
def temporal_units(ctu_size, cu_size, inter, inter_size=None):
    inter_size = inter_size or cu_size
    units = []

    def quad(x, y, size):
        if (x, y) in inter and size == inter_size:
            x4, y4, cu4 = x // 4, y // 4, size // 4
            units.append((('pu', x4, y4, cu4, cu4 // 2, size, 0), {'merge': 1, 'index': 0}))
            units.append((('pu', x4, y4 + cu4 // 2, cu4, cu4 // 2, size, 1), {'merge': 1, 'index': 0}))
        elif size > cu_size:
            half = size // 2
            for qy in (0, half):
                for qx in (0, half):
                    quad(x + qx, y + qy, half)
        else:
            units.append((('intra', x // 4, y // 4, size // 4, size // 4, size, 0), None))
    quad(0, 0, ctu_size)
    return units


def check_temporal(name, streams, memory, pictures):
    """Every merge PU of the given pictures (engine and col_base) must take the temporal
    candidate."""
    for engine in run_case(streams, memory, tracing=True):
        for pu, merge, notes, motion, col_base in engine.trace:
            if (engine.number, col_base) in pictures and merge and notes.get('candidate') != 'Col':
                raise SystemExit('%s: engine %d merge PU at (%d, %d) takes %s' %
                                 (name, engine.number, pu.x, pu.y, notes.get('candidate')))


# COLLOCATED WINDOW OVER 256 CTUS
# Pictures of 256 CTUs and more, each CTU a B slice of its own with TMVP, so its flags are
# clear and its two merge PUs take their temporal candidates. Collocated records are all
# inter and short-term, so each PU shows which block it read. Engine 0 takes 4096x32 with
# CTU 16 (CTU (255, 0) is the 256th), engine 1 2640x32 (CTU (90, 1)), engine 2 1024x1088
# with CTU 64 (CTU (15, 15)) and engine 3 1920x1088 with CTU 64, 510 CTUs. The CTUs of 64
# hold 16x16 intra CUs, so that each lasts long enough for the fetch to run a whole
# window ahead of it.
def case_col_window_wrap(engines):
    memory = {}
    allocator = ColAllocator()
    shapes = [(16, 4096, 32), (16, 2640, 32), (64, 1024, 1088), (64, 1920, 1088)]
    pictures = set()

    def build(lane, engine):
        rng = random.Random(9910 + lane)
        ctu_size, width, height = shapes[lane % len(shapes)]
        columns = width // ctu_size
        slices = [(address, make_slice(rng, SLICE_B, num_ref=(1, 1), long_term=0.0))
                  for address in range(columns * (height // ctu_size))]
        half = ctu_size // 2
        units = temporal_units(ctu_size, min(half, 16), {(half, half)}, half)
        spec = PictureSpec(ctu_size=ctu_size, width=width, height=height, slices=slices,
                           col_style=ColStyle(intra=0.0, long_term=0.0, big=0.5),
                           fixed_units=lambda x, y: units)
        words = picture_streams(rng, spec, memory, allocator, owner=engine)[engine]
        pictures.add((engine, spec.col_base))
        return words
    streams = lane_streams(engines, build)
    check_temporal('col_window_wrap', streams, memory, pictures)
    return streams, memory


# PICTURE DROPPED AT ITS START
# PIC A is followed, after a few of its own words, by PIC B and a whole picture B. A's first
# collocated read may be made or not, but it has A's burst length, and B resolves from B's
# blocks alone. The cut falls after A's PIC, its SLICE, one or both SCALE words, its first
# CTU word, the last PU of its first CTU (whose line is then written back) or the CTU word
# of its second row (whose entries are then loaded). Where PIC B comes within A's first
# four words, PIC A is held until 2 cycles after the last record before it has left, and
# PIC B until 0 to 5 cycles after that, so that B meets A's first read in each of its
# cycles. Each engine takes two CTU sizes (engine 3 one), in both orders. B's first CTU
# reads block row 0 of its collocated buffer through temporal-only merge PUs, so a block of
# A taken as B's shows in its records.
DROP_CUTS = ['pic', 'slice', 'scale', 'scales', 'ctu', 'ctu_end', 'second_row']
DROP_SIZES = [(64, 16), (64, 32), (32, 16), (16, 16)]


def drop_units(ctu_size):
    if ctu_size == 16:
        return temporal_units(16, 8, {(0, 0)})
    return temporal_units(ctu_size, 16, {(0, 0), (32, 0)} if ctu_size == 64 else {(0, 0)})


def case_pic_drop_fetch(engines):
    memory = {}
    allocator = ColAllocator()
    first_ctus = {}
    style = ColStyle(intra=0.0, long_term=0.0, big=0.5)
    lane_words = {}
    lane_holds = {}

    def build(lane, engine):
        rng = random.Random(9920 + lane)
        words = []
        holds = lane_holds.setdefault(lane, [])
        first, second = DROP_SIZES[lane % len(DROP_SIZES)]
        for size_a, size_b in ((first, second), (second, first)):
            for cut in DROP_CUTS:
                early = DROP_CUTS.index(cut) < 4
                for spacing in range(6) if early else [None]:
                    spec_a = PictureSpec(ctu_size=size_a, width=2 * size_a, height=2 * size_a,
                                         slices=[(0, make_slice(rng, SLICE_B, num_ref=(1, 1), long_term=0.0))],
                                         col_style=style, fixed_units=lambda x, y, size=size_a: drop_units(size))
                    picture = picture_streams(rng, spec_a, memory, allocator, owner=engine)[engine]
                    ctus = [index for index, word in enumerate(picture) if word_kind(word) == WORD_CTU]
                    ends = {'pic': 1, 'slice': 2, 'scale': 3, 'scales': 4, 'ctu': ctus[0] + 1,
                            'ctu_end': ctus[1], 'second_row': ctus[2] + 1}
                    if early:
                        before = record_count(words)
                        holds.append((len(words), before, 2))
                        holds.append((len(words) + ends[cut], before, 2 + spacing))
                    words.extend(picture[:ends[cut]])

                    # The CTUs of B after its first are random, with the flags of one slice, so
                    # a stale above row shows too.
                    spec_b = PictureSpec(ctu_size=size_b, width=2 * size_b, height=2 * size_b,
                                         slices=[(0, make_slice(rng, SLICE_B, long_term=0.0))],
                                         col_style=style, split={64: 0.5, 32: 0.4, 16: 0.3}, intra=0.05,
                                         fixed_units=lambda x, y, size=size_b:
                                         drop_units(size) if (x, y) == (0, 0) else None)
                    words.extend(picture_streams(rng, spec_b, memory, allocator, owner=engine)[engine])
                    first_ctus[(engine, spec_b.col_base)] = size_b
        lane_words[lane] = words
        return words
    streams = lane_streams(engines, build)

    # Holds count words and records from the start of the engine's stream, which holds the
    # lanes before this one when there are fewer engines than lanes.
    holds = []
    words_before = [0] * engines
    records_before = [0] * engines
    for lane in range(lane_count(engines)):
        engine = lane % engines
        holds.extend((engine, words_before[engine] + index, engine, records_before[engine] + records, gap)
                     for index, records, gap in lane_holds[lane])
        words_before[engine] += len(lane_words[lane])
        records_before[engine] += record_count(lane_words[lane])

    # The merge PUs of B's first CTU take the temporal candidate.
    for engine in run_case(streams, memory, tracing=True):
        for pu, merge, notes, motion, col_base in engine.trace:
            size = first_ctus.get((engine.number, col_base))
            if size and pu.x < size and pu.y < size and notes.get('candidate') != 'Col':
                raise SystemExit('pic_drop_fetch: engine %d merge PU at (%d, %d) takes %s' %
                                 (engine.number, pu.x, pu.y, notes.get('candidate')))
        if len(engine.records) != record_count(streams[engine.number]):
            raise SystemExit('pic_drop_fetch: engine %d has %d records, the words give %d' %
                             (engine.number, len(engine.records), record_count(streams[engine.number])))
    return streams, memory, (), holds


# HAND-OVER INTO ANOTHER PICTURE
# A line handed over in row mode belongs to its picture, and reaches the receiving engine's
# above row only in that picture. First, engine 1 and then engine 2 decode stream pictures
# while the other engines start a row-mode picture over all engines: once one long picture
# of one CTU column, whose rows read their above row while the line is on its way, and once
# three one-CTU pictures, whose PIC words come while the line is held. Engine 1 then does
# the same ahead of a row_half picture.
#
# Then row-mode pictures on both routes are cut after each of their CTUs in turn, and every
# engine of the route takes a stream-mode picture of the same width and two CTU rows. Its
# PIC word waits until the cut picture's records have left the block and then a gap of 0 to
# 11 cycles, so that it meets the last line of the cut picture in each stage of its
# hand-over. Each cut is played twice, once with every engine held so and once with the
# engine that decoded the last CTU taking its PIC at once. The first two shapes are also
# played with every gap at one cut. Engines 2 and 3 decode stream pictures of their own
# beside the row_half pictures.
HANDOVER_SHAPES = [
    (0, 64, 16, 136),
    (1, 64, 64, 136),
    (0, 32, 64, 96),
    (0, 16, 64, 80),
    (0, 64, 128, 192),
    (1, 32, 64, 160),
    (1, 16, 32, 48),
]


def handover_cuts():
    """Shape, cut, gap and whether the last CTU's engine is held, for every cut picture."""
    cuts = []
    for number, shape in enumerate(HANDOVER_SHAPES):
        _, ctu_size, width, height = shape
        count = ((width + ctu_size - 1) // ctu_size) * ((height + ctu_size - 1) // ctu_size)
        for cut in range(count):
            gap = (7 * cut + 5 * number) % 12
            cuts.append((shape, cut, gap, True))
            cuts.append((shape, cut, (gap + 6) % 12, False))
    for shape, cut in ((HANDOVER_SHAPES[0], 0), (HANDOVER_SHAPES[1], 1)):
        cuts.extend((shape, cut, gap, True) for gap in range(12))
    return cuts


def case_handover_stale(engines):
    rng = random.Random(9930)
    memory = {}
    allocator = ColAllocator()
    streams = [[] for _ in range(engines)]
    holds = []

    def b_slice():
        return make_slice(rng, SLICE_B)

    def add_stream(engine, spec):
        streams[engine].extend(picture_streams(rng, spec, memory, allocator, owner=engine)[engine])

    def row_streams(spec):
        return picture_streams(rng, spec, memory, allocator, engines)

    # ENGINES IN STREAM PICTURES
    for late, half in [setup for setup in ((1, 0), (2, 0), (1, 1)) if setup[0] < engines]:
        for long_picture in (True, False):
            if long_picture:
                add_stream(late, PictureSpec(ctu_size=16, width=16, height=192, slices=[(0, b_slice())],
                                             split={16: 0.5}, intra=0.0))
            else:
                for _ in range(3):
                    add_stream(late, PictureSpec(ctu_size=16, width=16, height=16, slices=[(0, b_slice())],
                                                 split={16: 0.5}, intra=0.0))
            spec = PictureSpec(ctu_size=16, width=32, height=128, slices=[(0, b_slice())],
                               split={16: 0.5}, intra=0.05, row_mode=1, row_half=half)
            for engine, words in row_streams(spec).items():
                streams[engine].extend(words)

    # CUT ROW-MODE PICTURES
    for number, ((half, ctu_size, width, height), cut, gap, sender_held) in enumerate(handover_cuts()):
        share = engines // 2 if half else engines
        columns = (width + ctu_size - 1) // ctu_size
        spec = PictureSpec(ctu_size=ctu_size, width=width, height=height, slices=[(0, b_slice())],
                           split={64: 0.3, 32: 0.2, 16: 0.1}, intra=0.05, row_mode=1, row_half=half)
        counts = {}
        for engine, words in row_streams(spec).items():
            kept = [index for index, word in enumerate(words) if word_kind(word) == WORD_CTU
                    and bits(word, 52, 45) * columns + bits(word, 60, 53) > cut]
            streams[engine].extend(words[:kept[0]] if kept else words[:-1])
            counts[engine] = record_count(streams[engine])
        sender = cut // columns % share
        stream_size = 16 if ctu_size == 32 else 32
        for engine in range(share):
            if sender_held or engine != sender:
                holds.extend((engine, len(streams[engine]), source, counts[source], gap)
                             for source in range(share))
            add_stream(engine, PictureSpec(ctu_size=stream_size, width=width, height=2 * stream_size,
                                           slices=[(0, b_slice())], split={32: 0.2, 16: 0.1}, intra=0.05))
        if half and number % 3 == 0:
            for engine in range(share, engines):
                add_stream(engine, PictureSpec(ctu_size=32, width=64, height=64, slices=[(0, b_slice())],
                                               split={32: 0.2, 16: 0.1}))

    for engine in run_case(streams, memory):
        if len(engine.records) != record_count(streams[engine.number]):
            raise SystemExit('handover_stale: engine %d has %d records, the words give %d' %
                             (engine.number, len(engine.records), record_count(streams[engine.number])))
    return streams, memory, (), holds


# HAND-OVER AFTER A RESET OF THE UPPER PAIR
# Three row-mode pictures over all engines, 32x80 with CTU 16, so that every link carries
# lines and engine 3's last line reaches engine 0. The bench plays the case from a core
# reset or a wake-up, with the lower engines taking their first PIC word while the upper
# pair is still in reset.
def case_handover_restart(engines):
    rng = random.Random(9940)
    memory = {}
    allocator = ColAllocator()
    specs = [PictureSpec(ctu_size=16, width=32, height=80, slices=[(0, make_slice(rng, SLICE_B))],
                         split={16: 0.5}, intra=0.05, row_mode=1) for _ in range(3)]
    return row_mode_streams(rng, specs, memory, allocator, engines), memory


# RUNS OF DROPPED ROW-MODE PICTURES
# Each run drops row-mode pictures of 32x96 with CTU 16 on every engine of the route, and
# every engine of the route decodes a 16x16 stream-mode picture after each of them. A
# complete row-mode picture follows. One engine of the route is held at the start of the
# run until no engine has taken a word for QUIET_CYCLES, so that the others get as many
# pictures ahead of it as the design lets them. Where the held engine is engine 0, it also
# takes the first dropped picture's SLICE and SCALE words and CTU (0, 0), so the line of
# that CTU reaches engine 1 after the rest of the run.
QUIET_CYCLES = 2000


def drop_run(rng, memory, allocator, streams, quiet, engines, half, dropped, held):
    share = engines // 2 if half else engines

    def row_picture():
        spec = PictureSpec(ctu_size=16, width=32, height=96, slices=[(0, make_slice(rng, SLICE_B))],
                           split={16: 0.5}, intra=0.05, row_mode=1, row_half=half)
        return picture_streams(rng, spec, memory, allocator, engines)

    quiet.append((held, len(streams[held]), QUIET_CYCLES))
    for number in range(dropped):
        for engine, words in row_picture().items():
            if number == 0 and held == 0 and engine == 0:
                ctus = [index for index, word in enumerate(words) if word_kind(word) == WORD_CTU]
                streams[engine].extend(words[:ctus[1]])
            else:
                streams[engine].append(words[0])
        for engine in range(share):
            spec = PictureSpec(ctu_size=16, width=16, height=16, slices=[(0, make_slice(rng, SLICE_B))],
                               split={16: 0.5}, intra=0.0)
            streams[engine].extend(engine_words(rng, [spec], memory, allocator, engine))
    for engine, words in row_picture().items():
        streams[engine].extend(words)


def drop_run_case(seed, engines, runs):
    rng = random.Random(seed)
    memory = {}
    allocator = ColAllocator()
    streams = [[] for _ in range(engines)]
    quiet = []
    for half, dropped, held in runs:
        drop_run(rng, memory, allocator, streams, quiet, engines, half, dropped, min(held, engines - 1))
    for engine in run_case(streams, memory):
        if len(engine.records) != record_count(streams[engine.number]):
            raise SystemExit('drop run: engine %d has %d records, the words give %d' %
                             (engine.number, len(engine.records), record_count(streams[engine.number])))
    return streams, memory, (), (), quiet


# ROUTE SWITCH ON A DROPPED ROW_HALF PICTURE
# Five row-mode pictures are dropped at their PIC words on both routes, and a 16x16
# stream-mode picture follows on every engine. Engine 1 spends only a cycle or two in the
# third, a row_half picture of one row, so the route turns to the loop-back just as engine 1
# offers the mark of the fourth, a picture over all engines, to engine 2.
ROUTE_DROP_SHAPES = [
    (1, 32, 64, 96),
    (0, 16, 16, 32),
    (1, 64, 128, 64),
    (0, 16, 32, 96),
    (0, 32, 128, 248),
]


def case_drop_run_route(engines):
    rng = random.Random(9990)
    memory = {}
    allocator = ColAllocator()
    streams = [[] for _ in range(engines)]
    for half, ctu_size, width, height in ROUTE_DROP_SHAPES:
        spec = PictureSpec(ctu_size=ctu_size, width=width, height=height, slices=[(0, make_slice(rng, SLICE_B))],
                           split={64: 0.4, 32: 0.3, 16: 0.3}, intra=0.05, row_mode=1, row_half=half)
        for engine, words in picture_streams(rng, spec, memory, allocator, engines).items():
            streams[engine].append(words[0])
    for engine in range(engines):
        spec = PictureSpec(ctu_size=16, width=16, height=16, slices=[(0, make_slice(rng, SLICE_B))],
                           split={16: 0.5}, intra=0.0)
        streams[engine].extend(engine_words(rng, [spec], memory, allocator, engine))
    return streams, memory


# POWER-OFF WITH A LOWER ENGINE BEHIND
# The lower engine behind decodes a 64x64 stream-mode picture while every other engine
# decodes a 16x16 one. Every engine then takes the PIC word of a 32x80 row-mode picture
# over all engines, which the PIC word of a complete 16x16 stream-mode picture drops. The
# off request rises as the engine behind takes the row-mode PIC word, which waits in its
# syntax buffers behind the end of the 64x64 picture. That picture has merge PUs alone, one
# word each, so that those words take as long as they can. With row_half, engines 0 and 1
# then decode a 32x64 row_half picture while the rail is off, and the wake-up waits for the
# records of its last row. After the last wake-up every engine decodes two 32x80 pictures
# over all engines.
# With several power-offs, all but the last are raised EARLY_OFF_WORDS words ahead of the
# row-mode PIC word, which waits for the wake-up of the last of them and then raises the
# last power-off. With pic_after_wake every power-off is raised there, so that the engine
# behind is sent the row-mode PIC word only after the last wake-up. The two-engine build
# has no lower engine 1, so engine 0 is the one behind there.
# With cut, each lower engine takes its first row of the row-mode picture before the next
# PIC word drops it, and the upper engines take its PIC word alone. The engine behind then
# decodes its row and hands its lines toward the upper pair with the rail off.
# With ahead, the lower engines take the whole row-mode picture and nothing drops it. The
# upper engines end their streams before it and take it after the wake-up, so the lower
# pair's mark and lines of it must wait for the upper pair over the off period. The engine
# behind is offered the row-mode PIC word only AHEAD_HOLD_CYCLES cycles after the record of
# its third last PU has left. Its mark then leaves it in the second cycle of the switchable
# reset, the first in which the lower pair's output slice must keep what it takes. The
# figure comes from a trace of the lower pair and holds for the current engine timing only.
# One cycle longer puts the mark in the first cycle of that reset, as the slice is emptied,
# and four or more cycles longer send it to engine 2 after the off request.
# The cases _first and _hang play these two timings. The second stays a listed miss,
# because the off sequence waits for the lines that follow the mark into engine 2.
# With dropped, the lower engines take the row-mode PIC word alone, and the PIC word of a
# 16x16 stream-mode picture drops it at once. The upper engines take the same two pictures
# after the wake-up, so only engine 1's mark of it crosses between the pairs. There
# REQUEST_HOLD_CYCLES puts the mark in the cycle in which isolation closes, two cycles ahead
# of the first cycle of the switchable reset, RESET_HOLD_CYCLES in that first cycle, and
# RAIL_HALF_HOLD_CYCLES three cycles after it. These figures come from traces at the bench
# seeds of the runs. behind_size sets the size of the first stream-mode picture of the
# engine behind. With marked, the row-mode PIC word is not held, and the off request rises
# MARKED_WAIT_CYCLES cycles after the last records of both lower engines ahead of the
# wake-up have left, long after engine 1's mark has reached engine 2.
# With first_ctus, lower engine k takes only the first first_ctus[k] CTUs of its row of
# the cut picture, and none where the list ends. With early_words the early power-offs
# rise that many words ahead of the row-mode PIC word, and after_wake sets the number of
# pictures over all engines after the last wake-up. The listed miss
# handover_off_engine0_cut_hang uses them to leave engine 1 inside P, waiting for engine
# 0's line, at the off request.
EARLY_OFF_WORDS = 20
AHEAD_HOLD_CYCLES = 5
FIRST_CYCLE_HOLD_CYCLES = AHEAD_HOLD_CYCLES + 1
BEFORE_RESET_HOLD_CYCLES = AHEAD_HOLD_CYCLES + 7
MARKED_WAIT_CYCLES = 40
REQUEST_HOLD_CYCLES = 8
RESET_HOLD_CYCLES = 6
RAIL_HALF_HOLD_CYCLES = 2


def case_handover_off(seed, engines, behind, off_cycles, row_half=False, pic_after_wake=False, cut=False,
                      ahead=False, hold_cycles=AHEAD_HOLD_CYCLES, first_ctus=None, early_words=EARLY_OFF_WORDS,
                      after_wake=2, dropped=False, behind_size=64, marked=False):
    rng = random.Random(seed)
    memory = {}
    allocator = ColAllocator()
    streams = [[] for _ in range(engines)]
    lower = range(engines // 2)
    upper = range(engines // 2, engines)
    behind = min(behind, engines // 2 - 1)

    def b_slice():
        return make_slice(rng, SLICE_B)

    def stream_picture(engine, size, slow_end=False):
        spec = PictureSpec(ctu_size=16, width=size, height=size, slices=[(0, b_slice())], split={16: 0.5},
                           intra=0.0, merge=1.0 if slow_end else 0.5,
                           row_patterns={size // 16 - 1: 'dense8x4'} if slow_end else None)
        streams[engine].extend(picture_streams(rng, spec, memory, allocator, owner=engine)[engine])

    def row_picture(height, half=0):
        spec = PictureSpec(ctu_size=16, width=32, height=height, slices=[(0, b_slice())], split={16: 0.5},
                           intra=0.05, row_mode=1, row_half=half)
        return picture_streams(rng, spec, memory, allocator, engines)

    def first_row(words):
        later = [index for index, word in enumerate(words)
                 if word_kind(word) == WORD_CTU and bits(word, 52, 45) >= engines]
        return words[:later[0]] if later else words[:-1]

    def first_part(engine, words):
        row = first_row(words)
        if first_ctus is None:
            return row
        ctus = [index for index, word in enumerate(row) if word_kind(word) == WORD_CTU]
        count = first_ctus[engine] if engine < len(first_ctus) else 0
        return row[:ctus[count]] if count < len(ctus) else row

    for engine in range(engines):
        stream_picture(engine, behind_size if engine == behind else 16, slow_end=engine == behind)
    off_word = len(streams[behind])
    started = {}
    holds = []
    if ahead:
        started = row_picture(80)
        if dropped:
            started = {engine: words[:1] for engine, words in started.items()}
        for engine in lower:
            streams[engine].extend(started[engine])
            if dropped:
                stream_picture(engine, 16)
        if not marked:
            holds.append((behind, off_word, behind, record_count(streams[behind][:off_word]) - 3, hold_cycles))
    else:
        for engine, words in row_picture(80).items():
            streams[engine].extend(first_part(engine, words) if cut and engine in lower else words[:1])
        for engine in range(engines):
            stream_picture(engine, 16)

    last = len(off_cycles) - 1
    rail = []
    wake = {engine: len(streams[engine]) for engine in upper}
    rail.extend((engine, wake[engine], last, 0) for engine in upper)
    for engine in upper:
        streams[engine].extend(started.get(engine, []))
        if dropped:
            stream_picture(engine, 16)
    off_waits = []
    if marked:
        off_word = len(streams[behind]) - 1
        off_waits = [(0, engine, record_count(streams[engine]), MARKED_WAIT_CYCLES) for engine in lower]
    wait_engine, wait_records = behind, 0
    if row_half:
        rail.extend((engine, len(streams[engine]), last, 1) for engine in lower)
        for engine, words in row_picture(64, half=1).items():
            streams[engine].extend(words)
        wait_engine = 3 % (engines // 2)
        wait_records = record_count(streams[wait_engine])
    rail.extend((engine, len(streams[engine]), last, 0) for engine in lower)
    for _ in range(after_wake):
        for engine, words in row_picture(80).items():
            streams[engine].extend(words)

    early = len(off_cycles) if pic_after_wake else 0 if marked else len(off_cycles) - 1
    triggers = [off_word - early_words] * early + [off_word] * (len(off_cycles) - early)
    offs = [(behind, word, cycles, behind, 0) for word, cycles in zip(triggers, off_cycles)]
    offs[-1] = offs[-1][:3] + (wait_engine, wait_records)
    if early:
        rail.append((behind, off_word, early - 1, 0))
    return streams, memory, (), holds, (), offs, sorted(rail), wake, off_waits


# MAIN
def case_list(engines):
    cases = [
        ('workload', case_workload),
        ('hevc_mix', case_hevc_mix),
        ('amvp_same_picture', case_amvp_same_picture),
        ('merge_pairs', case_merge_pairs),
        ('hevc_edges', case_hevc_edges),
        ('avc', case_avc),
        ('row2', case_row_all),
        ('row1', case_row_half),
        ('row_switch', case_row_switch),
        ('row_switch_late', lambda engines: case_row_switch(engines, late_rows=True)),
        ('errors', case_errors),
        ('pic_cut', case_pic_cut),
        ('malformed_area', case_malformed_area),
        ('col_window_wrap', case_col_window_wrap),
        ('pic_drop_fetch', case_pic_drop_fetch),
        ('handover_stale', case_handover_stale),
        ('handover_restart', case_handover_restart),
        ('drop_run', lambda engines: drop_run_case(9950, engines, [(0, 8, 0)])),
        ('drop_run_late_receiver', lambda engines: drop_run_case(9960, engines, [(0, 8, 1)])),
        ('drop_run_half', lambda engines: drop_run_case(9970, engines, [(1, 8, 0)])),
        ('drop_run_long', lambda engines: drop_run_case(9980, engines, [(0, 40, 0), (0, 40, 1), (1, 40, 1)])),
        ('drop_run_route', case_drop_run_route),
        ('handover_off_engine0', lambda engines: case_handover_off(9991, engines, 0, [40])),
        ('handover_off_engine0_three', lambda engines: case_handover_off(9992, engines, 0, [10, 10, 100])),
        ('handover_off_engine1_short', lambda engines: case_handover_off(9993, engines, 1, [10])),
        ('handover_off_engine1_pic_after',
         lambda engines: case_handover_off(9997, engines, 1, [10], pic_after_wake=True)),
        ('handover_off_engine1_long', lambda engines: case_handover_off(9994, engines, 1, [300])),
        ('handover_off_engine1_half', lambda engines: case_handover_off(9995, engines, 1, [300], row_half=True)),
        ('handover_off_engine0_half', lambda engines: case_handover_off(9996, engines, 0, [300], row_half=True)),
        ('handover_off_engine1_cut',
         lambda engines: case_handover_off(9998, engines, 1, [300], row_half=True, cut=True)),
        ('handover_off_engine1_ahead', lambda engines: case_handover_off(9999, engines, 1, [300], ahead=True)),
        ('handover_off_engine1_ahead_first',
         lambda engines: case_handover_off(9999, engines, 1, [300], ahead=True, hold_cycles=FIRST_CYCLE_HOLD_CYCLES)),
        ('handover_off_engine1_ahead_hang',
         lambda engines: case_handover_off(9999, engines, 1, [300], ahead=True, hold_cycles=BEFORE_RESET_HOLD_CYCLES)),
        ('handover_off_engine1_ahead_marked',
         lambda engines: case_handover_off(10001, engines, 1, [150], ahead=True, dropped=True, behind_size=16,
                                           marked=True)),
        ('handover_off_engine1_ahead_marked_three',
         lambda engines: case_handover_off(10002, engines, 1, [10, 40, 300], ahead=True, dropped=True,
                                           behind_size=16, marked=True)),
        ('handover_off_engine1_ahead_request',
         lambda engines: case_handover_off(10003, engines, 1, [300], ahead=True, dropped=True,
                                           hold_cycles=REQUEST_HOLD_CYCLES)),
        ('handover_off_engine1_ahead_reset',
         lambda engines: case_handover_off(10003, engines, 1, [300], ahead=True, dropped=True,
                                           hold_cycles=RESET_HOLD_CYCLES)),
        ('handover_off_engine1_ahead_rail_half',
         lambda engines: case_handover_off(10004, engines, 1, [300], ahead=True, dropped=True, row_half=True,
                                           hold_cycles=RAIL_HALF_HOLD_CYCLES)),
        ('handover_off_engine0_cut_hang',
         lambda engines: case_handover_off(63078, engines, 0, [40], pic_after_wake=True, cut=True, first_ctus=(2, 1),
                                           early_words=1, after_wake=1)),
        ('axi', case_axi),
        ('power_before', case_power_before),
        ('power_after', case_power_after),
        ('resets', case_resets),
    ]
    return dict(cases)


def main():
    parser = argparse.ArgumentParser(description='Generate the test cases from the reference model.')
    parser.add_argument('cases', nargs='*', help='case names, all by default')
    parser.add_argument('--engines', type=int, default=NUM_ENGINES, choices=(2, 4, 6),
                        help='NUM_ENGINES of the build (default %(default)s)')
    parser.add_argument('--output', help='folder for the case folders (default tests/cases for '
                        '%d engines, else build/model2/cases<N>)' % NUM_ENGINES)
    args = parser.parse_args()

    output = args.output
    if output is None:
        if args.engines == NUM_ENGINES:
            output = CASES_DIR
        else:
            output = os.path.join(ROOT, 'build', 'model2', 'cases%d' % args.engines)
    if args.engines != NUM_ENGINES and os.path.abspath(output) == CASES_DIR:
        raise SystemExit('tests/cases holds the %d-engine cases only' % NUM_ENGINES)

    cases = case_list(args.engines)
    unknown = [name for name in args.cases if name not in cases]
    if unknown:
        raise SystemExit('unknown case %s, expected one of: %s' % (unknown[0], ' '.join(cases)))
    for name in args.cases or list(cases):
        result = cases[name](args.engines)
        streams, memory = result[0], result[1]
        errors = result[2] if len(result) > 2 else ()
        holds = result[3] if len(result) > 3 else ()
        quiet = result[4] if len(result) > 4 else ()
        offs, rail, wake = result[5:8] if len(result) > 5 else ((), (), None)
        off_waits = result[8] if len(result) > 8 else ()
        engines = run_and_write(output, name, streams, memory, errors, holds, quiet, offs, rail, wake, off_waits)
        summary(name, engines, streams)


if __name__ == '__main__':
    main()
