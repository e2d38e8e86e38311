from typing import NamedTuple

# WORD TYPES
WORD_INTRA, WORD_PIC, WORD_SLICE, WORD_SCALE, WORD_CTU, WORD_PU, WORD_PU2, WORD_END = range(8)

SLICE_B, SLICE_P, SLICE_I = 0, 1, 2
PRED_L0, PRED_L1, PRED_BI = 0, 1, 2
CODEC_HEVC, CODEC_AVC = 0, 1

ERROR_DISCARD = 0x1
ERROR_MALFORMED = 0x2
ERROR_UNSUPPORTED = 0x4
ERROR_FETCH = 0x8


class ModelError(Exception):
    pass


# FIELD HELPERS
def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def wrap16(value):
    return signed(value, 16)


def zorder(bx, by):
    index = 0
    for bit in range(4):
        index |= ((bx >> bit) & 1) << (2 * bit)
        index |= ((by >> bit) & 1) << (2 * bit + 1)
    return index


# MOTION
class Motion(NamedTuple):
    pred0: int
    pred1: int
    ref0: int
    ref1: int
    mv0: tuple
    mv1: tuple

    def pred(self, lst):
        return self.pred1 if lst else self.pred0

    def ref(self, lst):
        return self.ref1 if lst else self.ref0

    def mv(self, lst):
        return self.mv1 if lst else self.mv0

    @property
    def inter(self):
        return bool(self.pred0 or self.pred1)


ZERO_MV = (0, 0)
INTRA_MOTION = Motion(0, 0, 0, 0, ZERO_MV, ZERO_MV)


def make_motion(pred0, ref0, mv0, pred1, ref1, mv1):
    return Motion(1 if pred0 else 0, 1 if pred1 else 0,
                  ref0 if pred0 else 0, ref1 if pred1 else 0,
                  tuple(mv0) if pred0 else ZERO_MV, tuple(mv1) if pred1 else ZERO_MV)


class ScaleEntry(NamedTuple):
    tb: int = 0
    tx: int = 0
    long_term: int = 0
    pic_id: int = 0


class ColRecord(NamedTuple):
    mv0: tuple
    mv1: tuple
    dist0: int
    dist1: int
    long_term0: int
    long_term1: int
    pred0: int
    pred1: int
    col_zero: int

    def pred(self, lst):
        return self.pred1 if lst else self.pred0

    def mv(self, lst):
        return self.mv1 if lst else self.mv0

    def dist(self, lst):
        return self.dist1 if lst else self.dist0

    def long_term(self, lst):
        return self.long_term1 if lst else self.long_term0

    @property
    def inter(self):
        return bool(self.pred0 or self.pred1)

    def encode(self):
        value = self.mv0[0] & 0xFFFF
        value |= (self.mv0[1] & 0xFFFF) << 16
        value |= (self.mv1[0] & 0xFFFF) << 32
        value |= (self.mv1[1] & 0xFFFF) << 48
        value |= (self.dist0 & 0xFF) << 64
        value |= (self.dist1 & 0xFF) << 72
        value |= self.long_term0 << 80 | self.long_term1 << 81
        value |= self.pred0 << 82 | self.pred1 << 83
        value |= (self.col_zero & 0xF) << 84
        return value

    @classmethod
    def decode(cls, value):
        return cls((signed(value, 16), signed(value >> 16, 16)),
                   (signed(value >> 32, 16), signed(value >> 48, 16)),
                   signed(value >> 64, 8), signed(value >> 72, 8),
                   bits(value, 80, 80), bits(value, 81, 81),
                   bits(value, 82, 82), bits(value, 83, 83), bits(value, 87, 84))


class SliceParams(NamedTuple):
    slice_type: int = SLICE_I
    num_ref: tuple = (1, 1)
    max_merge: int = 1
    log2_par_mrg: int = 2
    tmvp: int = 0
    col_from_l0: int = 1
    mvd_l1_zero: int = 0
    no_backward: int = 0
    avc_direct_spatial: int = 1
    avc_field: int = 0


class Pu(NamedTuple):
    x: int              # luma samples, in the picture
    y: int
    w: int
    h: int
    cu_x: int
    cu_y: int
    cu_size: int
    part_idx: int


# SCALING
def reciprocal(dist):
    if dist == 0:
        return 0
    magnitude = (16384 + (abs(dist) >> 1)) // abs(dist)
    return magnitude if dist > 0 else -magnitude


def scale_mv(mv, tb, tx):
    factor = clip3(-4096, 4095, (tb * tx + 32) >> 6)
    scaled = []
    for component in mv:
        product = factor * component
        sign = -1 if product < 0 else 1
        scaled.append(clip3(-32768, 32767, sign * ((abs(product) + 127) >> 8)))
    return tuple(scaled)


# HEVC TEMPORAL CANDIDATE
def collocated_vector(lst, record, slice_params, target):
    if record is None or not (record.pred0 or record.pred1):
        return None
    if not record.pred0:
        col_list = 1
    elif not record.pred1:
        col_list = 0
    elif slice_params.no_backward:
        col_list = lst
    else:
        col_list = slice_params.col_from_l0
    if record.long_term(col_list) != target.long_term:
        return None
    mv = record.mv(col_list)
    dist = record.dist(col_list)
    if target.long_term or dist == target.tb:
        return mv
    return scale_mv(mv, target.tb, reciprocal(dist))


def temporal_candidate(lst, ref_idx, pu, slice_params, scale, collocated, picture, notes=None):
    if not slice_params.tmvp:
        return None
    target = scale[lst][ref_idx]
    x_br = pu.x + pu.w
    y_br = pu.y + pu.h
    ctu_log2 = picture.ctu_size.bit_length() - 1
    if (pu.cu_y >> ctu_log2) == (y_br >> ctu_log2) and y_br < picture.height and x_br < picture.width:
        record = collocated(x_br >> 4, y_br >> 4)
        mv = collocated_vector(lst, record, slice_params, target)
        if mv is not None:
            if notes is not None:
                notes.setdefault('col_block', {})[lst] = ('bottom_right', x_br >> 4, y_br >> 4)
            return mv
        if notes is not None:
            if record is None:
                reason = 'error'
            elif not record.inter:
                reason = 'intra'
            else:
                reason = 'long_term'
            notes.setdefault('fallback', {})[lst] = reason
    x_ctr = pu.x + (pu.w >> 1)
    y_ctr = pu.y + (pu.h >> 1)
    mv = collocated_vector(lst, collocated(x_ctr >> 4, y_ctr >> 4), slice_params, target)
    if mv is not None and notes is not None:
        notes.setdefault('col_block', {})[lst] = ('centre', x_ctr >> 4, y_ctr >> 4)
    return mv


def hevc_inter(neighbour, x, y):
    motion = neighbour(x, y)
    return motion if motion is not None and motion.inter else None


# HEVC MERGE
COMBINED_ORDER = ((0, 1), (1, 0), (0, 2), (2, 0), (1, 2), (2, 1),
                  (0, 3), (3, 0), (1, 3), (3, 1), (2, 3), (3, 2))


def merge_candidates(pu, slice_params, scale, neighbour, collocated, picture, notes=None):
    bi_slice = slice_params.slice_type == SLICE_B
    if slice_params.log2_par_mrg > 2 and pu.cu_size == 8:
        pu = Pu(pu.cu_x, pu.cu_y, 8, 8, pu.cu_x, pu.cu_y, 8, 0)
    x, y, w, h = pu.x, pu.y, pu.w, pu.h
    level = slice_params.log2_par_mrg
    vertical_split = h == pu.cu_size and w < pu.cu_size
    horizontal_split = w == pu.cu_size and h < pu.cu_size

    def fetch(xn, yn):
        if (x >> level) == (xn >> level) and (y >> level) == (yn >> level):
            return None
        return hevc_inter(neighbour, xn, yn)

    a1 = None if vertical_split and pu.part_idx == 1 else fetch(x - 1, y + h - 1)
    b1 = None if horizontal_split and pu.part_idx == 1 else fetch(x + w - 1, y - 1)
    b0 = fetch(x + w, y - 1)
    a0 = fetch(x - 1, y + h)
    b2 = fetch(x - 1, y - 1)

    # SPATIAL WITH PRUNING
    candidates = []
    names = []
    if a1 is not None:
        candidates.append(a1)
        names.append('A1')
    if b1 is not None and b1 != a1:
        candidates.append(b1)
        names.append('B1')
    if b0 is not None and b0 != b1:
        candidates.append(b0)
        names.append('B0')
    if a0 is not None and a0 != a1:
        candidates.append(a0)
        names.append('A0')
    if b2 is not None and b2 != a1 and b2 != b1 and len(candidates) != 4:
        candidates.append(b2)
        names.append('B2')

    # TEMPORAL
    col_notes = {} if notes is not None else None
    mv_l0 = temporal_candidate(0, 0, pu, slice_params, scale, collocated, picture, col_notes)
    mv_l1 = None
    if bi_slice:
        mv_l1 = temporal_candidate(1, 0, pu, slice_params, scale, collocated, picture, col_notes)
    if mv_l0 is not None or mv_l1 is not None:
        candidates.append(make_motion(mv_l0 is not None, 0, mv_l0, mv_l1 is not None, 0, mv_l1))
        names.append('Col')

    if notes is not None:
        notes['col'] = col_notes.get('col_block', {})
        notes['fallback'] = col_notes.get('fallback', {})

    # COMBINED BI-PREDICTIVE
    original = len(candidates)
    if bi_slice and 1 < original < slice_params.max_merge:
        combination = 0
        while True:
            first, second = COMBINED_ORDER[combination]
            l0_cand = candidates[first]
            l1_cand = candidates[second]
            if l0_cand.pred0 and l1_cand.pred1 and (
                    scale[0][l0_cand.ref0].pic_id != scale[1][l1_cand.ref1].pic_id
                    or l0_cand.mv0 != l1_cand.mv1):
                candidates.append(Motion(1, 1, l0_cand.ref0, l1_cand.ref1, l0_cand.mv0, l1_cand.mv1))
                names.append('Combined')
            combination += 1
            if combination == original * (original - 1) or len(candidates) == slice_params.max_merge:
                break

    # ZERO
    if bi_slice:
        zero_refs = min(slice_params.num_ref)
    else:
        zero_refs = slice_params.num_ref[0]
    zero_idx = 0
    while len(candidates) < slice_params.max_merge:
        ref = zero_idx if zero_idx < zero_refs else 0
        candidates.append(make_motion(1, ref, ZERO_MV, bi_slice, ref, ZERO_MV))
        names.append('Zero')
        zero_idx += 1
    return candidates, names


def resolve_merge(pu, merge_idx, slice_params, scale, neighbour, collocated, picture, notes=None):
    candidates, names = merge_candidates(pu, slice_params, scale, neighbour, collocated, picture, notes)
    chosen = candidates[merge_idx]
    if notes is not None:
        notes['candidate'] = names[merge_idx]
    if chosen.pred0 and chosen.pred1 and pu.w + pu.h == 12:
        chosen = make_motion(1, chosen.ref0, chosen.mv0, 0, 0, ZERO_MV)
    return chosen


# HEVC AMVP
def amvp_predictor(lst, ref_idx, mvp_flag, pu, slice_params, scale, neighbour, collocated, picture,
                   notes=None):
    target = scale[lst][ref_idx]
    other = 1 - lst
    x, y, w, h = pu.x, pu.y, pu.w, pu.h
    a_blocks = [hevc_inter(neighbour, x - 1, y + h), hevc_inter(neighbour, x - 1, y + h - 1)]
    b_blocks = [hevc_inter(neighbour, x + w, y - 1), hevc_inter(neighbour, x + w - 1, y - 1),
                hevc_inter(neighbour, x - 1, y - 1)]

    def same_picture(motion):
        for candidate_list in (lst, other):
            if motion.pred(candidate_list) and \
                    scale[candidate_list][motion.ref(candidate_list)].pic_id == target.pic_id:
                return motion.mv(candidate_list)
        return None

    def scaled(motion):
        for candidate_list in (lst, other):
            entry = scale[candidate_list][motion.ref(candidate_list)]
            if motion.pred(candidate_list) and entry.long_term == target.long_term:
                mv = motion.mv(candidate_list)
                # The target picture itself is taken unscaled, as in the reference decoder.
                if not entry.long_term and not target.long_term and entry.pic_id != target.pic_id:
                    mv = scale_mv(mv, target.tb, entry.tx)
                    if notes is not None:
                        notes.setdefault('amvp_scaled', []).append(lst)
                elif notes is not None:
                    notes.setdefault('amvp_long_term', []).append(lst)
                return mv
        return None

    def first(blocks, rule):
        for motion in blocks:
            if motion is not None:
                mv = rule(motion)
                if mv is not None:
                    return mv
        return None

    is_scaled = any(motion is not None for motion in a_blocks)
    mv_a = first(a_blocks, same_picture)
    if mv_a is None:
        mv_a = first(a_blocks, scaled)
    mv_b = first(b_blocks, same_picture)
    if not is_scaled:
        if mv_b is not None:
            mv_a = mv_b
        mv_b = first(b_blocks, scaled)

    predictors = []
    if mv_a is not None:
        predictors.append(mv_a)
    if mv_b is not None and mv_b != mv_a:
        predictors.append(mv_b)
    if len(predictors) < 2:
        mv_col = temporal_candidate(lst, ref_idx, pu, slice_params, scale, collocated, picture, notes)
        if mv_col is not None:
            predictors.append(mv_col)
            if notes is not None and mvp_flag == len(predictors) - 1:
                notes.setdefault('amvp_col', []).append(lst)
    while len(predictors) < 2:
        predictors.append(ZERO_MV)
    return predictors[mvp_flag]


def resolve_amvp(pu, inter_pred_idc, ref_idx, mvp_flag, mvd, slice_params, scale, neighbour,
                 collocated, picture, notes=None):
    """ref_idx, mvp_flag and mvd are pairs indexed by list."""
    vectors = [ZERO_MV, ZERO_MV]
    used = (inter_pred_idc != PRED_L1, inter_pred_idc != PRED_L0)
    for lst in (0, 1):
        if used[lst]:
            mvp = amvp_predictor(lst, ref_idx[lst], mvp_flag[lst], pu, slice_params, scale, neighbour,
                                 collocated, picture, notes)
            vectors[lst] = (wrap16(mvp[0] + mvd[lst][0]), wrap16(mvp[1] + mvd[lst][1]))
    return make_motion(used[0], ref_idx[0], vectors[0], used[1], ref_idx[1], vectors[1])


# AVC
def avc_partition(motion, lst):
    if motion is None:
        return None
    if motion.pred(lst):
        return (motion.ref(lst), motion.mv(lst))
    return (-1, ZERO_MV)


def avc_neighbours(lst, x, y, w, neighbour):
    a = avc_partition(neighbour(x - 1, y), lst)
    b = avc_partition(neighbour(x, y - 1), lst)
    c_motion = neighbour(x + w, y - 1)
    if c_motion is None:
        c_motion = neighbour(x - 1, y - 1)
    c = avc_partition(c_motion, lst)
    return a, b, c


def avc_median(ref_idx, a, b, c):
    if b is None and c is None and a is not None:
        b = c = a
    values = [n if n is not None else (-1, ZERO_MV) for n in (a, b, c)]
    matches = [value for value in values if value[0] == ref_idx]
    if len(matches) == 1:
        return matches[0][1]
    return tuple(sorted(value[1][axis] for value in values)[1] for axis in (0, 1))


def avc_mvp(lst, ref_idx, x, y, w, h, mb_x, mb_y, neighbour):
    a, b, c = avc_neighbours(lst, x, y, w, neighbour)
    first_part = (x == mb_x) if h == 16 else (y == mb_y)
    if w == 16 and h == 8:
        directional = b if first_part else a
    elif w == 8 and h == 16:
        directional = a if first_part else c
    else:
        directional = None
    if directional is not None and directional[0] == ref_idx:
        return directional[1]
    return avc_median(ref_idx, a, b, c)


def min_positive(first, second):
    if first >= 0 and second >= 0:
        return min(first, second)
    return max(first, second)


def resolve_avc(pu, merge, inter_pred_idc, ref_idx, mvd, slice_params, neighbour, col_zero):
    """col_zero is the colZeroFlag of the PU's 8x8 quadrant (B direct only)."""
    mb_x, mb_y = pu.cu_x, pu.cu_y
    if merge and slice_params.slice_type == SLICE_P:
        a = neighbour(mb_x - 1, mb_y)
        b = neighbour(mb_x, mb_y - 1)
        mv = ZERO_MV
        if a is not None and b is not None and \
                avc_partition(a, 0) != (0, ZERO_MV) and avc_partition(b, 0) != (0, ZERO_MV):
            mv = avc_mvp(0, 0, mb_x, mb_y, 16, 16, mb_x, mb_y, neighbour)
        return make_motion(1, 0, mv, 0, 0, ZERO_MV)

    if merge:
        refs = []
        parts = []
        for lst in (0, 1):
            a, b, c = avc_neighbours(lst, mb_x, mb_y, 16, neighbour)
            parts.append((a, b, c))
            ref_a, ref_b, ref_c = (n[0] if n is not None else -1 for n in (a, b, c))
            refs.append(min_positive(ref_a, min_positive(ref_b, ref_c)))
        direct_zero = refs[0] < 0 and refs[1] < 0
        if direct_zero:
            refs = [0, 0]
        vectors = []
        for lst in (0, 1):
            if direct_zero or refs[lst] < 0 or (refs[lst] == 0 and col_zero):
                vectors.append(ZERO_MV)
            else:
                vectors.append(avc_median(refs[lst], *parts[lst]))
        return make_motion(refs[0] >= 0, refs[0], vectors[0], refs[1] >= 0, refs[1], vectors[1])

    vectors = [ZERO_MV, ZERO_MV]
    used = (inter_pred_idc != PRED_L1, inter_pred_idc != PRED_L0)
    for lst in (0, 1):
        if used[lst]:
            mvp = avc_mvp(lst, ref_idx[lst], pu.x, pu.y, pu.w, pu.h, mb_x, mb_y, neighbour)
            vectors[lst] = (wrap16(mvp[0] + mvd[lst][0]), wrap16(mvp[1] + mvd[lst][1]))
    return make_motion(used[0], ref_idx[0], vectors[0], used[1], ref_idx[1], vectors[1])


# RECORDS
def pu_record(engine, ctu_x, ctu_y, x4, y4, w4_m1, h4_m1, motion, serial):
    value = 0
    value |= engine << 124
    value |= ctu_x << 116 | ctu_y << 108
    value |= x4 << 104 | y4 << 100 | w4_m1 << 96 | h4_m1 << 92
    value |= motion.pred0 << 91 | motion.pred1 << 90
    value |= motion.ref0 << 86 | motion.ref1 << 82
    value |= (serial & 0xFFFF) << 64
    value |= (motion.mv0[0] & 0xFFFF) << 48 | (motion.mv0[1] & 0xFFFF) << 32
    value |= (motion.mv1[0] & 0xFFFF) << 16 | (motion.mv1[1] & 0xFFFF)
    return value


def end_record(engine, serial):
    return 1 << 127 | engine << 124 | (serial & 0xFFFF) << 64


# PICTURE STATE
class Picture:
    def __init__(self, codec, ctu_size, width, height, col_base, row_mode, row_half):
        self.codec = codec
        self.ctu_size = ctu_size
        self.width = width
        self.height = height
        self.col_base = col_base
        self.row_mode = row_mode
        self.row_half = row_half
        self.field = {}
        self.ctus = set()
        self.overlaps = 0

    def write(self, x, y, w, h, motion):
        for by in range(y >> 2, (y + h) >> 2):
            for bx in range(x >> 2, (x + w) >> 2):
                if (bx, by) in self.field:
                    self.overlaps += 1
                self.field[(bx, by)] = motion

    def missing_blocks(self):
        missing = 0
        size = self.ctu_size
        for ctu_x, ctu_y in self.ctus:
            for y in range(ctu_y * size, min((ctu_y + 1) * size, self.height), 4):
                for x in range(ctu_x * size, min((ctu_x + 1) * size, self.width), 4):
                    if (x >> 2, y >> 2) not in self.field:
                        missing += 1
        return missing


class Ctu(NamedTuple):
    x: int
    y: int
    left: int
    above: int
    above_right: int
    above_left: int


# ENGINE
class Engine:
    def __init__(self, number, memory, error_addresses, shared_pictures=None, picture_order=None):
        self.number = number
        self.memory = memory
        self.error_addresses = error_addresses
        self.shared_pictures = shared_pictures if shared_pictures is not None else {}
        self.picture_order = picture_order if picture_order is not None else {}
        self.row_pictures = {}
        self.discarding = True
        self.picture = None
        self.slice = SliceParams()
        self.scale = [[ScaleEntry() for _ in range(16)] for _ in range(2)]
        self.ctu = None
        self.pending = None
        self.serial = 0
        self.records = []
        self.error = 0
        self.discards = 0
        self.pu_count = 0
        self.violations = []
        self.trace = []
        self.tracing = False

    # STATUS
    def status(self):
        return self.error, self.discards, self.pu_count

    def discard(self):
        self.discards = min(self.discards + 1, 0xFFFF)
        self.error |= ERROR_DISCARD

    def emit(self, value):
        self.records.append(value)
        self.serial = (self.serial + 1) & 0xFFFF

    # WORD STREAM
    def process(self, words):
        """Generator over the words of one stream. In row mode it yields the key
        (picture order, CTU row, CTU column) before each CTU so that a scheduler
        can run the CTUs of a shared picture in raster order."""
        for word in words:
            kind = word >> 61
            if self.pending is not None:
                pending = self.pending
                self.pending = None
                if kind == WORD_PU2:
                    self.finish_bi(pending, word)
                    continue
                self.malformed(pending[0])
            if self.discarding:
                if kind == WORD_PIC:
                    self.start_picture(word)
                else:
                    self.discard()
                continue
            if kind == WORD_PIC:
                self.error |= ERROR_MALFORMED
                self.start_picture(word)
            elif kind == WORD_SLICE:
                self.start_slice(word)
            elif kind == WORD_SCALE:
                self.load_scale(word)
            elif kind == WORD_CTU:
                ctu = Ctu(bits(word, 60, 53), bits(word, 52, 45), bits(word, 44, 44),
                          bits(word, 43, 43), bits(word, 42, 42), bits(word, 41, 41))
                if self.picture.row_mode:
                    yield (self.picture.order, ctu.y, ctu.x)
                self.start_ctu(ctu)
            elif kind in (WORD_PU, WORD_INTRA):
                self.prediction_unit(word)
            elif kind == WORD_PU2:
                self.error |= ERROR_MALFORMED
            elif kind == WORD_END:
                self.end_picture()

    def start_picture(self, word):
        codec = bits(word, 60, 60)
        ctu_code = bits(word, 59, 58)
        width = bits(word, 57, 46) + 1
        height = bits(word, 45, 34) + 1
        row_mode = bits(word, 5, 5)
        row_half = bits(word, 4, 4)
        group = None
        if row_mode:
            group = row_picture_key(word, self.row_pictures)
        self.picture = None
        self.ctu = None
        if (codec == CODEC_AVC and ctu_code != 0) or ctu_code == 3 or \
                width % 8 or height % 8 or not 16 <= width <= 4096 or not 16 <= height <= 4096:
            self.error |= ERROR_UNSUPPORTED
            self.discarding = True
            return
        self.discarding = False
        picture = Picture(codec, 16 << ctu_code, width, height, bits(word, 33, 6), row_mode, row_half)
        if row_mode:
            if group not in self.picture_order:
                raise ModelError('engine %d: row-mode picture at col_base %x has no place in the picture order'
                                 % (self.number, group[0]))
            picture = self.shared_pictures.setdefault(group, picture)
            picture.order = self.picture_order[group]
        self.picture = picture

    def start_slice(self, word):
        params = SliceParams(
            slice_type=bits(word, 60, 59),
            num_ref=(bits(word, 58, 55) + 1, bits(word, 54, 51) + 1),
            max_merge=bits(word, 50, 48) + 1,
            log2_par_mrg=bits(word, 47, 45) + 2,
            tmvp=bits(word, 44, 44),
            col_from_l0=bits(word, 43, 43),
            mvd_l1_zero=bits(word, 42, 42),
            no_backward=bits(word, 41, 41),
            avc_direct_spatial=bits(word, 40, 40),
            avc_field=bits(word, 39, 39))
        if self.picture.codec == CODEC_AVC and (
                params.avc_field or (params.slice_type == SLICE_B and not params.avc_direct_spatial)):
            self.error |= ERROR_UNSUPPORTED
            self.discarding = True
            self.picture = None
            return
        self.slice = params

    def load_scale(self, word):
        self.scale[bits(word, 60, 60)][bits(word, 59, 56)] = ScaleEntry(
            signed(bits(word, 55, 48), 8), signed(bits(word, 47, 32), 16),
            bits(word, 31, 31), bits(word, 30, 27))

    def start_ctu(self, ctu):
        self.ctu = ctu
        picture = self.picture
        picture.ctus.add((ctu.x, ctu.y))
        blocks = picture.ctu_size >> 4
        for by in range(ctu.y * blocks, (ctu.y + 1) * blocks):
            for bx in range(ctu.x * blocks, (ctu.x + 1) * blocks):
                if self.col_address(bx, by) in self.error_addresses:
                    self.error |= ERROR_FETCH

    def end_picture(self):
        if self.picture is not None:
            missing = self.picture.missing_blocks() if not self.picture.row_mode else 0
            if missing or self.picture.overlaps:
                self.violations.append('picture with %d missing and %d doubly covered blocks'
                                       % (missing, self.picture.overlaps))
        self.emit(end_record(self.number, self.serial))
        self.picture = None
        self.ctu = None
        self.discarding = True

    # COLLOCATED MEMORY
    def col_address(self, bx, by):
        return self.picture.col_base * 4096 + by * 4096 + bx * 16

    def collocated(self, bx, by):
        address = self.col_address(bx, by)
        if address in self.error_addresses:
            self.error |= ERROR_FETCH
            return None
        if address not in self.memory:
            raise ModelError('engine %d reads collocated address %010x that is not given'
                             % (self.number, address))
        return ColRecord.decode(self.memory[address])

    # NEIGHBOURS
    def make_neighbour(self, pu):
        picture = self.picture
        ctu = self.ctu
        size = picture.ctu_size
        origin_x = ctu.x * size
        origin_y = ctu.y * size
        allowed = {(0, 0): 1, (-1, 0): ctu.left, (0, -1): ctu.above,
                   (1, -1): ctu.above_right, (-1, -1): ctu.above_left}
        half = pu.cu_size >> 1
        nxn = pu.w == half and pu.h == half
        if picture.codec == CODEC_HEVC:
            limit = zorder((pu.cu_x - origin_x) >> 2, (pu.cu_y - origin_y) >> 2)
        else:
            limit = zorder((pu.x - origin_x) >> 2, (pu.y - origin_y) >> 2)

        def neighbour(x, y):
            if not (0 <= x < picture.width and 0 <= y < picture.height):
                return None
            if not allowed.get((x // size - ctu.x, y // size - ctu.y), 0):
                return None
            if x // size == ctu.x and y // size == ctu.y:
                inside_cu = pu.cu_x <= x < pu.cu_x + pu.cu_size and pu.cu_y <= y < pu.cu_y + pu.cu_size
                if picture.codec == CODEC_HEVC and inside_cu:
                    if nxn:
                        partition = 2 * (y >= pu.cu_y + half) + (x >= pu.cu_x + half)
                        if partition > pu.part_idx:
                            return None
                elif zorder((x - origin_x) >> 2, (y - origin_y) >> 2) >= limit:
                    return None
            motion = picture.field.get((x >> 2, y >> 2))
            if motion is None:
                raise ModelError('engine %d reads block (%d, %d) that no word has written'
                                 % (self.number, x >> 2, y >> 2))
            return motion
        return neighbour

    # PREDICTION UNITS
    def prediction_unit(self, word):
        kind = word >> 61
        picture = self.picture
        ctu = self.ctu
        if ctu is None:
            self.error |= ERROR_MALFORMED
            return
        size = picture.ctu_size
        x4, y4 = bits(word, 59, 56), bits(word, 55, 52)
        w4, h4 = bits(word, 51, 48) + 1, bits(word, 47, 44) + 1
        cu_size = 8 << bits(word, 43, 42)
        x = ctu.x * size + 4 * x4
        y = ctu.y * size + 4 * y4
        pu = Pu(x, y, 4 * w4, 4 * h4, x - x % cu_size, y - y % cu_size, cu_size, bits(word, 41, 40))
        if 4 * (x4 + w4) > size or 4 * (y4 + h4) > size or \
                x + pu.w > picture.width or y + pu.h > picture.height:
            self.malformed(pu)
            return
        if kind == WORD_INTRA:
            picture.write(x, y, pu.w, pu.h, INTRA_MOTION)
            return

        params = self.slice
        merge = bits(word, 39, 39)
        idc = bits(word, 38, 37)
        mvp_flag = bits(word, 36, 36)
        ref_idx = bits(word, 35, 32)
        mvd = (signed(bits(word, 31, 16), 16), signed(bits(word, 15, 0), 16))
        if params.slice_type == SLICE_I:
            self.malformed(pu)
            return
        if merge:
            if bits(word, 34, 32) >= params.max_merge:
                self.malformed(pu)
                return
            self.resolve(pu, merge=True, merge_idx=bits(word, 34, 32))
            return
        if idc == 3 or (params.slice_type == SLICE_P and idc != PRED_L0):
            self.malformed(pu)
            return
        lst = 1 if idc == PRED_L1 else 0
        if ref_idx >= params.num_ref[lst]:
            self.malformed(pu)
            return
        if idc == PRED_BI:
            self.pending = (pu, ref_idx, mvp_flag, mvd)
            return
        refs = [0, 0]
        flags = [0, 0]
        mvds = [ZERO_MV, ZERO_MV]
        refs[lst], flags[lst], mvds[lst] = ref_idx, mvp_flag, mvd
        self.resolve(pu, idc=idc, refs=refs, flags=flags, mvds=mvds)

    def finish_bi(self, pending, word2):
        pu, ref_idx, mvp_flag, mvd = pending
        ref_l1 = bits(word2, 60, 57)
        if ref_l1 >= self.slice.num_ref[1]:
            self.malformed(pu)
            return
        mvd_l1 = (signed(bits(word2, 31, 16), 16), signed(bits(word2, 15, 0), 16))
        if self.slice.mvd_l1_zero and self.picture.codec == CODEC_HEVC:
            mvd_l1 = ZERO_MV
        self.resolve(pu, idc=PRED_BI, refs=[ref_idx, ref_l1],
                     flags=[mvp_flag, bits(word2, 56, 56)], mvds=[mvd, mvd_l1])

    def malformed(self, pu):
        self.error |= ERROR_MALFORMED
        picture = self.picture
        size = picture.ctu_size
        left = max(pu.x, self.ctu.x * size)
        top = max(pu.y, self.ctu.y * size)
        right = min(pu.x + pu.w, (self.ctu.x + 1) * size, picture.width)
        bottom = min(pu.y + pu.h, (self.ctu.y + 1) * size, picture.height)
        if right > left and bottom > top:
            picture.write(left, top, right - left, bottom - top, INTRA_MOTION)

    def resolve(self, pu, merge=False, merge_idx=0, idc=PRED_L0, refs=(0, 0), flags=(0, 0),
                mvds=(ZERO_MV, ZERO_MV)):
        picture = self.picture
        neighbour = self.make_neighbour(pu)
        notes = {} if self.tracing else None
        if picture.codec == CODEC_HEVC:
            if merge:
                motion = resolve_merge(pu, merge_idx, self.slice, self.scale, neighbour,
                                       self.collocated, picture, notes)
            else:
                motion = resolve_amvp(pu, idc, refs, flags, mvds, self.slice, self.scale, neighbour,
                                      self.collocated, picture, notes)
        else:
            col_zero = 0
            if merge and self.slice.slice_type == SLICE_B:
                record = self.collocated(pu.cu_x >> 4, pu.cu_y >> 4)
                quadrant = ((pu.x - pu.cu_x) >= 8) + 2 * ((pu.y - pu.cu_y) >= 8)
                col_zero = (record.col_zero >> quadrant) & 1 if record is not None else 0
            motion = resolve_avc(pu, merge, idc, refs, mvds, self.slice, neighbour, col_zero)
        picture.write(pu.x, pu.y, pu.w, pu.h, motion)
        if notes is not None:
            self.trace.append((pu, merge, notes, motion, picture.col_base))
        size = picture.ctu_size
        self.emit(pu_record(self.number, self.ctu.x, self.ctu.y, (pu.x % size) >> 2, (pu.y % size) >> 2,
                            (pu.w >> 2) - 1, (pu.h >> 2) - 1, motion, self.serial))
        self.pu_count = (self.pu_count + 1) & 0xFFFFFFFF


# ROW-MODE PICTURES
# The engines of a row-mode picture are told apart from those of other pictures by
# col_base, and by how many row-mode pictures of the same col_base came before on the
# same engine. Every PIC word with row_mode set counts, valid or not.
def row_picture_key(word, seen):
    col_base = bits(word, 33, 6)
    key = (col_base, seen.get(col_base, 0))
    seen[col_base] = key[1] + 1
    return key


def row_picture_order(streams):
    """Places of the row-mode pictures in one order that keeps each engine's own.
    Engines may take different sets of pictures, such as pictures over all engines
    between pictures over the lower half."""
    sequences = []
    for words in streams:
        seen = {}
        sequences.append([row_picture_key(word, seen) for word in words
                          if word >> 61 == WORD_PIC and bits(word, 5, 5)])
    heads = [0] * len(sequences)
    order = {}
    while any(head < len(sequence) for head, sequence in zip(heads, sequences)):
        chosen = None
        for head, sequence in zip(heads, sequences):
            if head == len(sequence):
                continue
            key = sequence[head]
            if all(key not in other[other_head + 1:] for other_head, other in zip(heads, sequences)):
                chosen = key
                break
        if chosen is None:
            raise ModelError('the engines take their row-mode pictures in different orders')
        order[chosen] = len(order)
        for number, sequence in enumerate(sequences):
            if heads[number] < len(sequence) and sequence[heads[number]] == chosen:
                heads[number] += 1
    return order


# CASE
def run_case(streams, memory, error_addresses=(), tracing=False):
    """Runs the word streams of every engine. memory maps col byte addresses to
    records. Returns the engines with their records and registers."""
    shared_pictures = {}
    picture_order = row_picture_order(streams)
    errors = set(error_addresses)
    engines = [Engine(number, memory, errors, shared_pictures, picture_order) for number in range(len(streams))]
    for engine in engines:
        engine.tracing = tracing
    runners = [engine.process(words) for engine, words in zip(engines, streams)]
    waiting = {}

    def advance(number):
        try:
            waiting[number] = next(runners[number])
        except StopIteration:
            waiting.pop(number, None)

    for number in range(len(engines)):
        advance(number)
    while waiting:
        advance(min(waiting, key=lambda number: waiting[number]))
    for picture in sorted(shared_pictures.values(), key=lambda picture: picture.order):
        missing = picture.missing_blocks()
        if missing or picture.overlaps:
            engines[0].violations.append('row-mode picture %d with %d missing and %d doubly covered blocks'
                                         % (picture.order, missing, picture.overlaps))
    return engines
