#!/usr/bin/env python3
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mvr_model import (PRED_BI, PRED_L0, SLICE_B, SLICE_P, ZERO_MV, ColRecord, ModelError, Motion, Picture,
                       Pu, ScaleEntry, SliceParams, make_motion, pu_record, reciprocal, resolve_amvp,
                       resolve_avc, resolve_merge, row_picture_order, run_case, scale_mv, signed)
from gen_cases import (amvp_same_picture_words, ctu_word, end_word, intra_word, pic_word, pu_word,
                       scale_word, slice_word)

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print('FAIL %s: got %r, expected %r' % (name, got, expected))
    else:
        print('ok   %s' % name)


def neighbours(table):
    return lambda x, y: table.get((x, y))


def entry(tb, pic_id, long_term=0):
    return ScaleEntry(tb, reciprocal(tb), long_term, pic_id)


def table(list0, list1):
    padding = [ScaleEntry()] * 16
    return [(list0 + padding)[:16], (list1 + padding)[:16]]


def no_col(*block):
    return None


PICTURE = Picture(0, 64, 128, 128, 0, 0, 0)
B_SLICE = SliceParams(slice_type=SLICE_B, num_ref=(2, 2), max_merge=5, log2_par_mrg=2, tmvp=0)

# SCALING
# td 4 and 2 in the two slices of one collocated picture give 4 and 8 for a vector of 16.
check('reciprocal of 4', reciprocal(4), 4096)
check('reciprocal of -4', reciprocal(-4), -4096)
check('scale 16 by tb 1 td 4', scale_mv((16, -16), 1, reciprocal(4)), (4, -4))
check('scale 16 by tb 1 td 2', scale_mv((16, -16), 1, reciprocal(2)), (8, -8))
check('scale 100 by tb -2 td 3', scale_mv((100, 0), -2, reciprocal(3)), (-67, 0))
check('scale clips the factor', scale_mv((8, 0), 127, reciprocal(1)), (128, 0))

# MERGE LIST
M1 = make_motion(1, 0, (4, 4), 0, 0, ZERO_MV)
M2 = make_motion(0, 0, ZERO_MV, 1, 1, (-2, 6))
M3 = make_motion(1, 0, (1, 1), 1, 0, (2, 2))
pu = Pu(16, 16, 16, 16, 16, 16, 16, 0)
spatial = neighbours({(15, 31): M1, (31, 15): M1, (32, 15): M2, (15, 15): M3})
scale = table([entry(1, 3), entry(2, 5)], [entry(-1, 5), entry(-2, 3)])

# List: A1 = M1, B1 pruned, B0 = M2, B2 = M3, then combined (0,1) and (0,2).
expected = [M1, M2, M3, Motion(1, 1, 0, 1, (4, 4), (-2, 6)), Motion(1, 1, 0, 0, (4, 4), (2, 2))]
for index, motion in enumerate(expected):
    check('merge candidate %d' % index,
          resolve_merge(pu, index, B_SLICE, scale, spatial, no_col, PICTURE), motion)

# Combined (0,1) is refused when L0[0] and L1[1] are one picture with one vector.
M2_same = make_motion(0, 0, ZERO_MV, 1, 1, (4, 4))
spatial = neighbours({(15, 31): M1, (31, 15): M1, (32, 15): M2_same, (15, 15): M3})
check('combined refused on same picture and vector',
      resolve_merge(pu, 3, B_SLICE, scale, spatial, no_col, PICTURE), Motion(1, 1, 0, 0, (4, 4), (2, 2)))
check('combined (2,1) after the refusal',
      resolve_merge(pu, 4, B_SLICE, scale, spatial, no_col, PICTURE), Motion(1, 1, 0, 1, (1, 1), (4, 4)))

# Equal tb but another pic_id counts as another picture.
scale_twin = table([entry(1, 3), entry(2, 5)], [entry(-1, 5), entry(1, 7)])
check('combined accepted on equal tb and other pic_id',
      resolve_merge(pu, 3, B_SLICE, scale_twin, spatial, no_col, PICTURE),
      Motion(1, 1, 0, 1, (4, 4), (4, 4)))

# An 8x4 PU keeps list 0 of a bi-predictive result.
pu_8x4 = Pu(16, 16, 8, 4, 16, 16, 8, 0)
spatial = neighbours({(15, 19): M3})
check('8x4 restriction', resolve_merge(pu_8x4, 0, B_SLICE, scale, spatial, no_col, PICTURE),
      make_motion(1, 0, (1, 1), 0, 0, ZERO_MV))

# Second PU of an Nx2N CU never takes A1, and with level 3 an 8x8 CU shares one list.
pu_right = Pu(20, 16, 4, 8, 16, 16, 8, 1)
spatial = neighbours({(19, 23): M1, (23, 15): M2})
check('Nx2N part 1 skips A1', resolve_merge(pu_right, 0, B_SLICE, scale, spatial, no_col, PICTURE), M2)
spatial = neighbours({(15, 23): M1, (23, 15): M2})
shared = B_SLICE._replace(log2_par_mrg=3)
check('shared list uses the CU A1', resolve_merge(pu_right, 0, shared, scale, spatial, no_col, PICTURE), M1)
check('level 4 drops neighbours in the region',
      resolve_merge(Pu(24, 16, 8, 8, 16, 16, 16, 1), 0, B_SLICE._replace(log2_par_mrg=4), scale,
                    neighbours({(23, 23): M1, (31, 15): M2}), no_col, PICTURE), M2)

# TEMPORAL
# Bottom-right block has list 0 only; list 1 targets a long-term reference, so it falls back
# to the centre block and takes its long-term list 1 vector unscaled.
records = {(1, 1): ColRecord((32, -16), ZERO_MV, 4, 0, 0, 0, 1, 0, 0),
           (0, 0): ColRecord((10, 10), (-6, 4), 2, -2, 0, 1, 1, 1, 0)}
temporal = B_SLICE._replace(tmvp=1, col_from_l0=1)
scale_lt = table([entry(1, 3), entry(2, 5)], [ScaleEntry(-1, reciprocal(-1), 1, 9), entry(-2, 3)])
pu_corner = Pu(0, 0, 16, 16, 0, 0, 16, 0)
col = Motion(1, 1, 0, 0, (8, -4), (-6, 4))
check('temporal per list', resolve_merge(pu_corner, 0, temporal, scale_lt, neighbours({}),
                                         lambda bx, by: records.get((bx, by)), PICTURE), col)
check('zero candidate 2', resolve_merge(pu_corner, 2, temporal, scale_lt, neighbours({}),
                                        lambda bx, by: records.get((bx, by)), PICTURE),
      Motion(1, 1, 1, 1, ZERO_MV, ZERO_MV))
check('zero candidate 3', resolve_merge(pu_corner, 3, temporal, scale_lt, neighbours({}),
                                        lambda bx, by: records.get((bx, by)), PICTURE),
      Motion(1, 1, 0, 0, ZERO_MV, ZERO_MV))

# A PU on the CTU's bottom row reads the centre block only.
records = {(1, 4): ColRecord((32, 0), ZERO_MV, 1, 0, 0, 0, 1, 0, 0),
           (0, 3): ColRecord((12, 0), ZERO_MV, 1, 0, 0, 0, 1, 0, 0)}
check('bottom-right in the next CTU row', resolve_merge(
    Pu(0, 48, 16, 16, 0, 48, 16, 0), 0, temporal._replace(slice_type=SLICE_P), scale_lt, neighbours({}),
    lambda bx, by: records.get((bx, by)), PICTURE), make_motion(1, 0, (12, 0), 0, 0, ZERO_MV))

# AMVP
# A1 refers to another picture and is scaled from its list 1, B0 is the same picture.
pu = Pu(32, 32, 8, 8, 32, 32, 8, 0)
scale = table([entry(1, 3), entry(2, 5)], [entry(-4, 6), entry(-1, 8)])
spatial = neighbours({(31, 39): make_motion(0, 0, ZERO_MV, 1, 0, (40, -12)),
                      (40, 31): make_motion(1, 1, (7, 7), 0, 0, ZERO_MV)})
for flag, result in ((0, (-19, 5)), (1, (8, 6))):
    check('AMVP scaled A, flag %d' % flag,
          resolve_amvp(pu, PRED_L0, (1, 0), (flag, 0), ((1, -1), ZERO_MV), B_SLICE, scale, spatial,
                       no_col, PICTURE), make_motion(1, 1, result, 0, 0, ZERO_MV))

# No A neighbours: A takes B2 unscaled, and B is B1 scaled.
spatial = neighbours({(39, 31): make_motion(1, 0, (8, 0), 0, 0, ZERO_MV),
                      (31, 31): make_motion(1, 1, (3, 3), 0, 0, ZERO_MV)})
for flag, result in ((0, (3, 3)), (1, (16, 0))):
    check('AMVP without A, flag %d' % flag,
          resolve_amvp(pu, PRED_L0, (1, 0), (flag, 0), (ZERO_MV, ZERO_MV), B_SLICE, scale, spatial,
                       no_col, PICTURE), make_motion(1, 1, result, 0, 0, ZERO_MV))

# The MVD wraps modulo 2^16.
check('AMVP wrap', resolve_amvp(pu, PRED_L0, (1, 0), (1, 0), ((32767, -32768), ZERO_MV), B_SLICE, scale,
                                spatial, no_col, PICTURE), make_motion(1, 1, (-32753, 32768 - 65536), 0, 0, ZERO_MV))

# The second pass over B0, B1 and B2 finds the target picture (pic_id 4, tb 75) in list 1 of B0.
# It stays unscaled, equals the first predictor and is pruned, so flag 1 takes the zero vector.
# Scaling by tb 75 and tx 218 would give (1020, -558) instead.
check('tb 75 scaling changes the vector', scale_mv((1024, -560), 75, reciprocal(75)), (1020, -558))
pu = Pu(0, 8, 8, 8, 0, 8, 8, 0)
scale = table([entry(75, 4), entry(2, 7)], [entry(-3, 9), entry(75, 4)])
spatial = neighbours({(8, 7): make_motion(0, 0, ZERO_MV, 1, 1, (1024, -560)),
                      (7, 7): make_motion(1, 0, (1000, -600), 0, 0, ZERO_MV)})
for flag, result in ((0, (1029, -555)), (1, (5, 5))):
    check('AMVP second pass finds the target picture, flag %d' % flag,
          resolve_amvp(pu, PRED_L0, (0, 0), (flag, 0), ((5, 5), ZERO_MV), B_SLICE, scale, spatial,
                       no_col, PICTURE), make_motion(1, 0, result, 0, 0, ZERO_MV))


def record_motion(record):
    return ((record >> 91) & 1, (record >> 90) & 1, (record >> 86) & 15, (record >> 82) & 15,
            (signed(record >> 48, 16), signed(record >> 32, 16)), (signed(record >> 16, 16), signed(record, 16)))


# The amvp_same_picture case. PU 2 takes A1 = PU 1 through list 0, the same picture as its list 1
# target. PU 3 is the check above. PU 4 takes A1 = PU 3 with flag 0. PU 5 in the second CTU has
# B0 = PU 4 on the target picture in its own list, so flag 1 again gives MVD + 0 where scaling
# would give (-1994, 2996).
engine = run_case([amvp_same_picture_words(0x30)], {})[0]
check('amvp_same_picture records', [record_motion(record) for record in engine.records[:5]], [
    (1, 0, 0, 0, (1000, -600), ZERO_MV),
    (0, 1, 0, 1, ZERO_MV, (1024, -560)),
    (1, 0, 0, 0, (5, 5), ZERO_MV),
    (1, 0, 0, 0, (-1995, 3005), ZERO_MV),
    (1, 0, 0, 0, (-7, 3), ZERO_MV)])
check('amvp_same_picture status', (len(engine.records), engine.status()), (6, (0, 0, 5)))

# AVC
P_AVC = SliceParams(slice_type=SLICE_P, num_ref=(2, 1))
B_AVC = SliceParams(slice_type=SLICE_B, num_ref=(2, 2))
mb = Pu(16, 16, 16, 16, 16, 16, 16, 0)
left = make_motion(1, 0, (4, 0), 0, 0, ZERO_MV)
above = make_motion(1, 1, (8, 8), 1, 0, (2, 2))
above_left = make_motion(1, 0, (-2, 6), 0, 0, ZERO_MV)
spatial = neighbours({(15, 16): left, (16, 15): above, (15, 15): above_left})
check('AVC median', resolve_avc(mb, 0, PRED_L0, (0, 0), (ZERO_MV, ZERO_MV), P_AVC, spatial, 0),
      make_motion(1, 0, (4, 6), 0, 0, ZERO_MV))
check('AVC single match', resolve_avc(mb, 0, PRED_L0, (1, 0), ((1, 1), ZERO_MV), P_AVC, spatial, 0),
      make_motion(1, 1, (9, 9), 0, 0, ZERO_MV))
check('AVC 16x8 upper takes B', resolve_avc(Pu(16, 16, 16, 8, 16, 16, 16, 0), 0, PRED_L0, (1, 0),
                                              (ZERO_MV, ZERO_MV), P_AVC, spatial, 0),
      make_motion(1, 1, (8, 8), 0, 0, ZERO_MV))
check('AVC only A available', resolve_avc(mb, 0, PRED_L0, (1, 0), (ZERO_MV, ZERO_MV), P_AVC,
                                          neighbours({(15, 16): left}), 0),
      make_motion(1, 1, (4, 0), 0, 0, ZERO_MV))
check('P_Skip without B', resolve_avc(mb, 1, 0, (0, 0), (ZERO_MV, ZERO_MV), P_AVC,
                                      neighbours({(15, 16): left}), 0), make_motion(1, 0, ZERO_MV, 0, 0, ZERO_MV))
check('P_Skip with motion', resolve_avc(mb, 1, 0, (0, 0), (ZERO_MV, ZERO_MV), P_AVC, spatial, 0),
      make_motion(1, 0, (4, 6), 0, 0, ZERO_MV))

# Spatial direct: refIdx L0 is 0 (A and D), L1 is 0 (B); colZeroFlag zeroes both.
quadrant = Pu(24, 16, 8, 8, 16, 16, 16, 1)
check('direct', resolve_avc(quadrant, 1, 0, (0, 0), (ZERO_MV, ZERO_MV), B_AVC, spatial, 0),
      make_motion(1, 0, (4, 6), 1, 0, (2, 2)))
check('direct with colZeroFlag', resolve_avc(quadrant, 1, 0, (0, 0), (ZERO_MV, ZERO_MV), B_AVC, spatial, 1),
      make_motion(1, 0, ZERO_MV, 1, 0, ZERO_MV))
check('direct with intra neighbours', resolve_avc(quadrant, 1, 0, (0, 0), (ZERO_MV, ZERO_MV), B_AVC,
                                                  neighbours({}), 0), make_motion(1, 0, ZERO_MV, 1, 0, ZERO_MV))

# RECORDS
check('record layout', '%032x' % pu_record(2, 5, 1, 3, 2, 1, 0, Motion(1, 1, 2, 3, (-1, 2), (3, -4)), 7),
      '205013210c8c0007ffff00020003fffc')

# ENGINE
# A merge PU whose A1 is intra takes B1. An early word and one after END are discarded.
scale_words = [scale_word(0, 0, entry(1, 3)), scale_word(1, 0, entry(-1, 4))]
stream = [end_word(), pic_word(0, 64, 64, 64, 0x10),
          slice_word(B_SLICE._replace(num_ref=(1, 1), max_merge=1))] + scale_words + [
    ctu_word(0, 0, (0, 0, 0, 0)),
    pu_word(0, 0, 0, 2, 2, 8, 0, 0, PRED_L0, 0, 0, (5, 6)),
    pu_word(0, 2, 0, 2, 2, 8, 0, 0, PRED_L0, 0, 0, (-3, 1)),
    intra_word(0, 0, 2, 2, 2, 8),
    pu_word(0, 2, 2, 2, 2, 8, 0, 1, index=0),
    pu_word(1, 4, 0, 12, 16, 64, 0, 0, PRED_BI, 0, 0, (1, 1)),
    end_word(), pu_word(0, 0, 0, 2, 2, 8, 0, 1)]
memory = {0x10000 + by * 4096 + bx * 16: 0 for by in range(4) for bx in range(8)}
engine = run_case([stream], memory)[0]
check('engine records', ['%032x' % value for value in engine.records], [
    '00000001180000000005000600000000',
    '00000201180000010002000700000000',
    '00000221180000020002000700000000',
    '80000000000000030000000000000000'])
check('engine status', engine.status(), (0x3, 2, 3))

# A PIC inside a picture drops it without an end record.
engine = run_case([stream[1:7] + stream[1:7] + [end_word()]], memory)[0]
check('PIC inside a picture', (len(engine.records), engine.records[-1] >> 127, engine.status()),
      (3, 1, (0x2, 0, 2)))

# AVC 4x4 sub-partitions: C of the fourth lies in sub-macroblock 1, not yet decoded, so D is used.
avc_words = [pic_word(1, 16, 32, 16, 0x20), slice_word(P_AVC._replace(num_ref=(2, 1), max_merge=5)),
             scale_word(0, 0, entry(1, 3)), scale_word(0, 1, entry(2, 5)), ctu_word(0, 0, (0, 0, 0, 0))]
for x4, y4, mvd in ((0, 0, (4, 0)), (1, 0, (0, 8)), (0, 1, (-2, -2)), (1, 1, (0, 0))):
    avc_words.append(pu_word(0, x4, y4, 1, 1, 16, 0, 0, PRED_L0, 0, 0, mvd))
for part, (x4, y4) in enumerate(((2, 0), (0, 2), (2, 2)), 1):
    avc_words.append(pu_word(int(part == 3), x4, y4, 2, 2, 16, part, 0, PRED_L0, 0, 1, (0, 0)))
avc_words.append(end_word())
memory = {0x20000 + bx * 16: 0 for bx in range(3)}
engine = run_case([avc_words], memory)[0]
check('AVC 4x4 sub-partitions', [((r >> 48) & 0xFFFF, (r >> 32) & 0xFFFF) for r in engine.records[:4]],
      [(4, 0), (4, 8), (2, 0xFFFE), (4, 0)])

# Row-mode pictures are matched by col_base. Engine 0 takes a half picture between two
# pictures over all engines that engine 2 also takes; two engines that take two pictures
# in opposite orders have no common order.
full_a, half, full_b = (pic_word(0, 32, 64, 64, base, 1, row_half) for base, row_half in
                        ((0x100, 0), (0x110, 1), (0x120, 0)))
check('row-mode picture order', row_picture_order([[full_a, half, full_b], [], [full_a, full_b]]),
      {(0x100, 0): 0, (0x110, 0): 1, (0x120, 0): 2})
try:
    row_picture_order([[full_a, full_b], [full_b, full_a]])
    crossed = 'no error'
except ModelError:
    crossed = 'error'
check('row-mode pictures in crossed orders', crossed, 'error')

if failures:
    print('%d checks failed' % len(failures))
    sys.exit(1)
print('all checks passed')
