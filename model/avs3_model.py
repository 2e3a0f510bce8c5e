#!/usr/bin/env python3
import argparse
import os
import sys
from collections import namedtuple

OVERRUN = 1
BAD_POSITION = 2
MISSING_END = 3
TRAILING_DATA = 4
UNSUPPORTED = 5

SLICE_I = 0
SLICE_P = 1
SLICE_B = 2

LCU_SIZE = 128

CONS_NONE = 0
CONS_INTRA = 1
CONS_INTER = 2

TREE_JOINT = 0
TREE_LUMA = 1
TREE_CHROMA = 2

RAW_LUMA = 1
RAW_CHROMA = 2
IPCM_MODE = 33
TSCPM_MODE = 5


class SliceError(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


# CONTEXT VALUES

def pack_context(rate, fast, slow):
    return rate << 30 | fast << 15 | slow


def unpack_context(value):
    return value >> 30 & 3, value >> 15 & 0x7FFF, value & 0x7FFF


def split_range(value, range_):
    rate, fast, slow = unpack_context(value)
    p = (fast + slow) >> 1
    if p >= 16384:
        mps = 1
        q = 32767 - p
    else:
        mps = 0
        q = p
    lps_range = (((range_ >> 5) * (q >> 9)) >> 1) + 4
    return mps, lps_range


def update_context(value, bin_value):
    rate, fast, slow = unpack_context(value)
    fast_shift = 4 + (rate >> 1)
    slow_shift = 7 + (rate & 1)
    if bin_value:
        fast += (32768 - fast) >> fast_shift
        slow += (32768 - slow) >> slow_shift
    else:
        fast -= fast >> fast_shift
        slow -= slow >> slow_shift
    return pack_context(rate, fast, slow)


# ARITHMETIC DECODING ENGINE

class ArithmeticDecoder:
    def __init__(self, words, range_=510, offset=0, position=0):
        self.words = words
        self.end = 64 * len(words)
        self.range = range_
        self.offset = offset
        self.position = position

    @classmethod
    def start(cls, words):
        return cls.start_at(words, 0)

    @classmethod
    def start_at(cls, words, position):
        engine = cls(words, position=position)
        engine.offset = engine.read_bits(9)
        return engine

    def read_bits(self, count):
        value = 0
        for _ in range(count):
            if self.position >= self.end:
                raise SliceError(OVERRUN)
            word = self.words[self.position >> 6]
            value = value << 1 | (word >> (63 - (self.position & 63)) & 1)
            self.position += 1
        return value

    def renormalize(self):
        while self.range < 256:
            self.range <<= 1
            self.offset = self.offset << 1 | self.read_bits(1)

    def decode_context(self, value):
        mps, lps_range = split_range(value, self.range)
        mps_range = self.range - lps_range
        if self.offset < mps_range:
            bin_value = mps
            self.range = mps_range
        else:
            bin_value = 1 - mps
            self.offset -= mps_range
            self.range = lps_range
        self.renormalize()
        return bin_value, update_context(value, bin_value)

    def decode_bypass(self):
        self.offset = self.offset << 1 | self.read_bits(1)
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def decode_terminate(self):
        self.range -= 2
        if self.offset >= self.range:
            return 1
        self.renormalize()
        return 0


# CONTEXT STORAGE

RESIDENT_CONTEXTS = [
    ('SAO_MERGE', 3), ('ALF_FLAG', 1), ('QT', 4), ('BET', 9), ('SPLIT_TYPE', 3), ('SPLIT_DIR', 3),
    ('SKIP', 4), ('DIRECT', 2), ('INTRA', 6), ('UMVE', 1), ('AFFINE', 1), ('DT', 1),
    ('MPM_FLAG', 1), ('MPM_IDX', 1), ('INTER_DIR', 3), ('CTP', 2), ('CBF_U', 1), ('CBF_V', 1), ('CBF_Y', 1),
    ('CONS', 1), ('SPLIT_DIR_LARGE', 1), ('UMVE_BASE', 1), ('UMVE_STEP', 1), ('UMVE_DIR', 2), ('QP_DELTA', 4),
    ('SAO_MODE', 1), ('SAO_OFFSET', 1), ('SPLIT_DIR_TALL', 1), ('PART_SIZE', 5), ('IPF', 1), ('TSCPM', 1),
    ('EXT_AMVR', 1), ('SMVD', 1), ('TB_SPLIT', 1),
]

# bank -> words, each word (slot 0, slot 1)
BANK_WORDS = [
    [(('CHROMA', 0), ('CHROMA', 1)), (('REM_MODE', 0), ('REM_MODE', 1)), (('REM_MODE', 2), ('REM_MODE', 3)),
     (('REM_MODE', 4), None)],
    [(('REF', 0), ('REF', 1)), (('AMVR', 0), ('AMVR', 1)), (('AMVR', 2), ('AMVR', 3)),
     (('AFF_AMVR', 0), ('AFF_AMVR', 1)), (('REF', 2), None)],
    [(('MVD_GT0', 0), ('MVD_GT0', 1)), (('MVD_GT1', 0), ('MVD_GT1', 1)), (('MVD_GT2', 0), ('MVD_GT2', 1))],
    [(('SKIP_IDX', 0), ('SKIP_IDX', 1)), (('SKIP_IDX', 2), ('SKIP_IDX', 3)), (('SKIP_IDX', 4), ('SKIP_IDX', 5)),
     (('SKIP_IDX', 6), ('SKIP_IDX', 7)), (('SKIP_IDX', 8), ('SKIP_IDX', 9)), (('SKIP_IDX', 10), None),
     (('AFF_MERGE', 0), ('AFF_MERGE', 1)), (('AFF_MERGE', 2), ('AFF_MERGE', 3))],
]

BANK_COUNT = 4
BANK_DEPTH = 64
SIZE_CLASSES = 5
WORDS_PER_CLASS = 8

# (init_p, rate code) per context index
INITIAL_CONTEXTS = {
    'SAO_MERGE': [(12288, 1)] * 3,
    'SAO_MODE': [(16384, 1)],
    'SAO_OFFSET': [(16384, 1)],
    'ALF_FLAG': [(16384, 1)],
    'QT': [(8192, 0), (16384, 0), (24576, 0), (24576, 0)],
    'BET': [(6144, 0), (12288, 0), (20480, 0), (8192, 0), (16384, 0), (24576, 0), (10240, 0), (18432, 0),
            (26624, 0)],
    'SPLIT_TYPE': [(12288, 1)] * 3,
    'SPLIT_DIR': [(16384, 1), (8192, 1), (24576, 1)],
    'SKIP': [(10240, 0), (16384, 0), (22528, 0), (16384, 0)],
    'DIRECT': [(12288, 1), (8192, 1)],
    'INTRA': [(6144, 1), (12288, 1), (18432, 1), (8192, 1), (8192, 1), (4096, 1)],
    'UMVE': [(8192, 2)],
    'AFFINE': [(8192, 2)],
    'DT': [(8192, 2)],
    'MPM_FLAG': [(20480, 0)],
    'MPM_IDX': [(12288, 1)],
    'INTER_DIR': [(10240, 1), (16384, 1), (2048, 1)],
    'CTP': [(16384, 0), (24576, 0)],
    'CBF_U': [(10240, 1)],
    'CBF_V': [(10240, 1)],
    'CBF_Y': [(22528, 1)],
    'CONS': [(16384, 1)],
    'SPLIT_DIR_LARGE': [(16384, 1)],
    'SPLIT_DIR_TALL': [(16384, 1)],
    'PART_SIZE': [(16384, 1)] * 5,
    'IPF': [(20480, 1)],
    'TSCPM': [(16384, 1)],
    'EXT_AMVR': [(12288, 1)],
    'SMVD': [(16384, 1)],
    'TB_SPLIT': [(12288, 1)],
    'CHROMA': [(20480, 1), (12288, 1)],
    'QP_DELTA': [(24576, 3), (16384, 3), (16384, 3), (16384, 3)],
    'REM_MODE': [(16384, 1)] * 5,
    'REF': [(14336, 1), (12288, 1), (10240, 1)],
    'AMVR': [(12288, 1), (10240, 1), (8192, 1), (8192, 1)],
    'AFF_AMVR': [(12288, 1), (10240, 1)],
    'MVD_GT0': [(18432, 0), (18432, 0)],
    'MVD_GT1': [(14336, 0), (14336, 0)],
    'MVD_GT2': [(12288, 0), (12288, 0)],
    'SKIP_IDX': [(20480, 1), (16384, 1), (12288, 1), (12288, 1), (8192, 1), (8192, 1), (6144, 1), (6144, 1),
                 (6144, 1), (6144, 1), (6144, 1)],
    'UMVE_BASE': [(16384, 1)],
    'UMVE_STEP': [(16384, 1)],
    'UMVE_DIR': [(16384, 1), (16384, 1)],
    'AFF_MERGE': [(16384, 1), (14336, 1), (12288, 1), (10240, 1)],
}


def initial_value(name, index):
    init_p, rate = INITIAL_CONTEXTS[name][index]
    return pack_context(rate, init_p, init_p)


def build_locations():
    locations = {}
    resident_index = 0
    for name, count in RESIDENT_CONTEXTS:
        for index in range(count):
            locations[(name, index)] = ('resident', resident_index)
            resident_index += 1
    for bank, words in enumerate(BANK_WORDS):
        for word, slots in enumerate(words):
            for slot, key in enumerate(slots):
                if key is not None:
                    locations[key] = ('bank', bank, word, slot)
    return locations, resident_index


CONTEXT_LOCATIONS, RESIDENT_COUNT = build_locations()


class ContextStore:
    def __init__(self):
        self.resident = [0] * RESIDENT_COUNT
        self.banks = [[[0, 0] for _ in range(BANK_DEPTH)] for _ in range(BANK_COUNT)]
        for (name, index), location in CONTEXT_LOCATIONS.items():
            if location[0] == 'resident':
                self.resident[location[1]] = initial_value(name, index)
            else:
                _, bank, word, slot = location
                for size_class in range(SIZE_CLASSES):
                    self.banks[bank][size_class * WORDS_PER_CLASS + word][slot] = initial_value(name, index)

    def read(self, key, size_class):
        location = CONTEXT_LOCATIONS[key]
        if location[0] == 'resident':
            return self.resident[location[1]]
        _, bank, word, slot = location
        return self.banks[bank][size_class * WORDS_PER_CLASS + word][slot]

    def write(self, key, size_class, value):
        location = CONTEXT_LOCATIONS[key]
        if location[0] == 'resident':
            self.resident[location[1]] = value
        else:
            _, bank, word, slot = location
            self.banks[bank][size_class * WORDS_PER_CLASS + word][slot] = value


# SLICE COMMAND

SliceCommand = namedtuple('SliceCommand', [
    'slice_type', 'num_ref_l0', 'num_ref_l1', 'sao', 'alf', 'qp_delta', 'alf_cb', 'alf_cr', 'sao_cb', 'sao_cr',
    'smvd_slice', 'first_lcu_x', 'first_lcu_y', 'pic_width_lcu', 'lcu_count', 'pic_height8', 'seq'])

Sequence = namedtuple('Sequence', [
    'affine', 'umve', 'amvr', 'ext_amvr', 'smvd', 'ipcm', 'ipf', 'tscpm', 'dt', 'pbt', 'hmvp_count', 'max_dt_code',
    'bit_depth', 'lcu_log2', 'min_qt_log2', 'max_bt_log2', 'max_eqt_log2', 'max_part_ratio_log2',
    'max_split_times'])

# Release 2.0's syntax: its three CFG0 tools on, the tools that it did not decode off, and its split constants
RELEASE_2_SEQUENCE = Sequence(
    affine=1, umve=1, amvr=1, ext_amvr=0, smvd=0, ipcm=0, ipf=0, tscpm=0, dt=0, pbt=0, hmvp_count=8, max_dt_code=2,
    bit_depth=8, lcu_log2=7, min_qt_log2=3, max_bt_log2=6, max_eqt_log2=6, max_part_ratio_log2=3, max_split_times=6)

# Legal range of each sequence field, as the standard's sequence header codes it; the LCU is 128 only
SEQUENCE_RANGES = {
    'hmvp_count': (0, 8), 'max_dt_code': (0, 2), 'lcu_log2': (7, 7), 'min_qt_log2': (2, 7), 'max_bt_log2': (2, 7),
    'max_eqt_log2': (3, 6), 'max_part_ratio_log2': (2, 5), 'max_split_times': (6, 13)}


def parse_sequence(seq0, seq1):
    return Sequence(
        affine=seq0 & 1, umve=seq0 >> 1 & 1, amvr=seq0 >> 2 & 1, ext_amvr=seq0 >> 3 & 1, smvd=seq0 >> 4 & 1,
        ipcm=seq0 >> 5 & 1, ipf=seq0 >> 6 & 1, tscpm=seq0 >> 7 & 1, dt=seq0 >> 8 & 1, pbt=seq0 >> 9 & 1,
        hmvp_count=seq0 >> 12 & 0xF, max_dt_code=seq0 >> 16 & 3, bit_depth=seq0 >> 20 & 0xF,
        lcu_log2=seq1 & 7, min_qt_log2=seq1 >> 4 & 7, max_bt_log2=seq1 >> 8 & 7, max_eqt_log2=seq1 >> 12 & 7,
        max_part_ratio_log2=seq1 >> 16 & 7, max_split_times=seq1 >> 20 & 0xF)


def build_sequence(seq):
    seq0 = (seq.affine | seq.umve << 1 | seq.amvr << 2 | seq.ext_amvr << 3 | seq.smvd << 4 | seq.ipcm << 5
            | seq.ipf << 6 | seq.tscpm << 7 | seq.dt << 8 | seq.pbt << 9 | seq.hmvp_count << 12
            | seq.max_dt_code << 16 | seq.bit_depth << 20)
    seq1 = (seq.lcu_log2 | seq.min_qt_log2 << 4 | seq.max_bt_log2 << 8 | seq.max_eqt_log2 << 12
            | seq.max_part_ratio_log2 << 16 | seq.max_split_times << 20)
    return seq0, seq1


def sequence_refused(seq):
    if seq.bit_depth not in (8, 10):
        return True
    return any(not low <= getattr(seq, name) <= high for name, (low, high) in SEQUENCE_RANGES.items())


def parse_command(cfg0, cfg1, cfg2, seq0, seq1):
    return SliceCommand(
        slice_type=cfg0 & 3, num_ref_l0=cfg0 >> 2 & 7, num_ref_l1=cfg0 >> 5 & 7,
        sao=cfg0 >> 8 & 1, alf=cfg0 >> 9 & 1, qp_delta=cfg0 >> 10 & 1, alf_cb=cfg0 >> 15 & 1, alf_cr=cfg0 >> 16 & 1,
        sao_cb=cfg0 >> 17 & 1, sao_cr=cfg0 >> 18 & 1, smvd_slice=cfg0 >> 19 & 1,
        first_lcu_x=cfg1 & 0x3F, first_lcu_y=cfg1 >> 8 & 0x3F, pic_width_lcu=cfg1 >> 16 & 0x7F,
        lcu_count=cfg2 & 0xFFFF, pic_height8=cfg2 >> 16 & 0x3FF, seq=parse_sequence(seq0, seq1))


def build_command(command):
    cfg0 = (command.slice_type | command.num_ref_l0 << 2 | command.num_ref_l1 << 5 | command.sao << 8
            | command.alf << 9 | command.qp_delta << 10 | command.alf_cb << 15 | command.alf_cr << 16
            | command.sao_cb << 17 | command.sao_cr << 18 | command.smvd_slice << 19)
    cfg1 = command.first_lcu_x | command.first_lcu_y << 8 | command.pic_width_lcu << 16
    cfg2 = command.lcu_count | command.pic_height8 << 16
    return (cfg0, cfg1, cfg2) + build_sequence(command.seq)


# PARTITION GEOMETRY

SplitOptions = namedtuple('SplitOptions', ['none', 'qt', 'bt_hor', 'bt_ver', 'eqt_hor', 'eqt_ver'])
SPLIT_NAMES = ('QT', 'BT_HOR', 'BT_VER', 'EQT_HOR', 'EQT_VER')
NO_OPTION = SplitOptions(True, False, False, False, False, False)


def split_options(width, height, qt_depth, mtt_depth, seq, slice_type=SLICE_P, crossing=False):
    # The reference decoder's split check. Only the lower edge is crossed, because the picture width is a multiple
    # of the LCU.
    large = (width, height) in ((LCU_SIZE, LCU_SIZE // 2), (LCU_SIZE // 2, LCU_SIZE))
    if width == 4 and height == 4:
        return NO_OPTION
    if crossing:
        if large:
            return SplitOptions(False, False, True, True, False, False)
        if slice_type == SLICE_I and width == height == LCU_SIZE:
            return SplitOptions(True, True, False, False, False, False)
        return SplitOptions(False, False, True, False, False, False)
    if large:
        return SplitOptions(True, False, True, True, False, False)
    if qt_depth + mtt_depth >= seq.max_split_times:
        return NO_OPTION
    if slice_type == SLICE_I and width == height == LCU_SIZE:
        return SplitOptions(True, True, False, False, False, False)
    ratio = 1 << seq.max_part_ratio_log2
    bt = max(width, height) <= 1 << seq.max_bt_log2
    eqt = max(width, height) <= 1 << seq.max_eqt_log2
    return SplitOptions(
        none=width <= height * ratio and height <= width * ratio,
        qt=width > 1 << seq.min_qt_log2 and mtt_depth == 0,
        bt_hor=bt and height > 4 and width < height * ratio,
        bt_ver=bt and width > 4 and height < width * ratio,
        eqt_hor=eqt and height > 8 and width > 4 and width < height * ratio // 2,
        eqt_ver=eqt and width > 8 and height > 4 and height < width * ratio // 2)


def allowed_splits(options):
    return [name for name, ok in zip(SPLIT_NAMES, options[1:]) if ok]


def decides_cons(split, width, height):
    if split in ('QT', 'BT_HOR', 'BT_VER'):
        return width * height == 64
    if split in ('EQT_HOR', 'EQT_VER'):
        return width * height == 128
    return False


def separate_tree(split, width, height):
    # The reference decoder's test for a luma-only subtree with one chroma unit for the node
    if split == 'QT':
        return width == 8
    if split == 'BT_HOR':
        return height == 8
    if split == 'BT_VER':
        return width == 8
    if split == 'EQT_HOR':
        return height == 16 or width == 8
    if split == 'EQT_VER':
        return width == 16 or height == 8
    return False


def bet_context_offset(width, height):
    # Offset of the context set of bet_split_flag by node area: above 1,024, above 256, and the rest
    area = width * height
    return 0 if area > 1024 else 3 if area > 256 else 6


def intra_flag_context(width, height, left, above):
    if max(width, height) > 64:
        return 5
    count = left.intra + above.intra
    if count:
        return count
    area = width * height
    return 0 if area > 256 else 3 if area > 64 else 4


def child_nodes(x, y, w, h, split):
    if split == 'QT':
        return [(x, y, w // 2, h // 2), (x + w // 2, y, w // 2, h // 2),
                (x, y + h // 2, w // 2, h // 2), (x + w // 2, y + h // 2, w // 2, h // 2)]
    if split == 'BT_HOR':
        return [(x, y, w, h // 2), (x, y + h // 2, w, h // 2)]
    if split == 'BT_VER':
        return [(x, y, w // 2, h), (x + w // 2, y, w // 2, h)]
    if split == 'EQT_HOR':
        return [(x, y, w, h // 4), (x, y + h // 4, w // 2, h // 2),
                (x + w // 2, y + h // 4, w // 2, h // 2), (x, y + 3 * h // 4, w, h // 4)]
    if split == 'EQT_VER':
        return [(x, y, w // 4, h), (x + w // 4, y, w // 2, h // 2),
                (x + w // 4, y + h // 2, w // 2, h // 2), (x + 3 * w // 4, y, w // 4, h)]
    raise ValueError(split)


def log2(value):
    return value.bit_length() - 1


# NEIGHBOR ENTRIES

Neighbor = namedtuple('Neighbor', ['log2_width', 'log2_height', 'skip', 'intra', 'affine', 'intra_mode',
                                   'inter_dir', 'ref_l0', 'ref_l1'])

UNAVAILABLE = Neighbor(0, 0, 0, 0, 0, 0, 0, 0, 0)


# PREDICTION UNITS

SHAPE_HOR_STRIPS = 1
SHAPE_UP = 2
SHAPE_DOWN = 3
SHAPE_VER_STRIPS = 4
SHAPE_LEFT = 5
SHAPE_RIGHT = 6


def prediction_units(cu):
    # (x, y, width, height) of each unit in the standard's order, by intra partition shape
    x, y, w, h = cu.x, cu.y, cu.w, cu.h
    qw, qh = w // 4, h // 4
    if cu.shape == SHAPE_HOR_STRIPS:
        return [(x, y + k * qh, w, qh) for k in range(4)]
    if cu.shape == SHAPE_UP:
        return [(x, y, w, qh), (x, y + qh, w, 3 * qh)]
    if cu.shape == SHAPE_DOWN:
        return [(x, y, w, 3 * qh), (x, y + 3 * qh, w, qh)]
    if cu.shape == SHAPE_VER_STRIPS:
        return [(x + k * qw, y, qw, h) for k in range(4)]
    if cu.shape == SHAPE_LEFT:
        return [(x, y, qw, h), (x + qw, y, 3 * qw, h)]
    if cu.shape == SHAPE_RIGHT:
        return [(x, y, 3 * qw, h), (x + 3 * qw, y, qw, h)]
    return [(x, y, w, h)]


def pbt_allowed(w, h):
    # The reference decoder's size table of the position-based transform split: sides of 8 to 32, ratio 2 at most
    return 8 <= w <= 32 and 8 <= h <= 32 and max(w, h) <= 2 * min(w, h)


def dt_directions(w, h, seq):
    # The reference decoder's DT test: (horizontal strips allowed, vertical strips allowed)
    largest = 1 << (seq.max_dt_code + 4)
    fits = w <= largest and h <= largest
    return fits and h >= 16 and w < 4 * h, fits and w >= 16 and h < 4 * w


def pu_index(cu, x, y):
    for index, (px, py, pw, ph) in enumerate(prediction_units(cu)):
        if px <= x < px + pw and py <= y < py + ph:
            return index
    raise ValueError((cu.x, cu.y, x, y))


# RECORDS

PRED_INTRA = 0
PRED_INTER = 1
PRED_SKIP = 2
PRED_DIRECT = 3


MERGE_ABOVE = 1
MERGE_LEFT = 2
# edge offset classes coded, their largest code, and the values of the full valley class by code
EDGE_CLASSES = (0, 1, 3, 4)
EDGE_MAXIMA = (7, 1, 1, 7)
EDGE_VALLEY = (1, 0, 2, -1, 3, 4, 5, 6)


def lcu_record(lcu_x, lcu_y, merge, sao, alf, qp_delta):
    record = 1 << 124 | lcu_x << 118 | lcu_y << 112 | merge << 110 | (qp_delta & 0x7F) << 16
    for c in range(3):
        mode, position, second_band, offsets = sao[c]
        field = mode << 26 | position << 21 | second_band << 16
        for k in range(4):
            field |= (offsets[k] & 0xF) << (12 - 4 * k)
        record |= field << (82 - 28 * c)
        record |= alf[c] << (23 + c)
    return record


def cbf_parts_field(cu):
    field = 0
    for part, value in enumerate(cu.cbf_parts or [cu.cbf_y]):
        field |= value << part
    return field


def cu_record(cu):
    modes = cu.modes
    return (2 << 124 | (cu.x >> 2) << 113 | (cu.y >> 2) << 102 | log2(cu.w) << 99 | log2(cu.h) << 96
            | cu.qt_depth << 93 | cu.pred << 88 | cu.umve << 87 | cu.affine << 86
            | int(cu.shape != 0) << 85 | cu.inter_dir << 83 | cu.ref[0] << 81 | cu.ref[1] << 79 | cu.amvr << 76
            | cu.merge_idx << 72 | cu.umve_step << 69 | cu.umve_dir << 67
            | modes[0] << 61 | modes[1] << 55 | modes[2] << 49 | modes[3] << 43 | cu.chroma << 40
            | int(cbf_parts_field(cu) != 0) << 39 | cu.cbf_u << 38 | cu.cbf_v << 37 | cu.mtt_depth << 33
            | cu.shape << 30 | cu.tag << 22 | cu.tree << 20 | cbf_parts_field(cu) << 16 | cu.ipf << 15
            | cu.pbt << 14 | cu.ext_amvr << 13 | cu.smvd << 12 | (cu.raw & 1) << 11 | (cu.raw >> 1) << 10)


def mvd_record(list_index, mvd, tag):
    (x0, y0), (x1, y1) = mvd
    return (3 << 124 | list_index << 123 | (x0 & 0xFFFF) << 107 | (y0 & 0xFFFF) << 91
            | (x1 & 0xFFFF) << 75 | (y1 & 0xFFFF) << 59 | tag << 51)


def slice_end_record(code, slice_count):
    return 4 << 124 | code << 120 | (slice_count & 0xFF) << 112


def transform_split(cu):
    return 7 if cu.pbt else cu.shape


def coef_tx_word(range_, offset, position, cu, bit_depth):
    return (range_ | offset << 9 | position << 18 | (cu.x % LCU_SIZE >> 2) << 50 | (cu.y % LCU_SIZE >> 2) << 55
            | log2(cu.w) << 60 | log2(cu.h) << 63 | (cu.pred == PRED_INTRA) << 66 | cbf_parts_field(cu) << 67
            | cu.cbf_u << 71 | cu.cbf_v << 72 | transform_split(cu) << 73 | cu.raw << 76 | cu.modes[0] << 78
            | (bit_depth == 10) << 84 | cu.tag << 88)


def raw_bits(width, height, planes, bit_depth):
    # Raw IPCM samples that follow a handoff: the luma block and both 4:2:0 chroma blocks
    bits = 0
    if planes & RAW_LUMA:
        bits += width * height * bit_depth
    if planes & RAW_CHROMA:
        bits += 2 * (width // 2) * (height // 2) * bit_depth
    return bits


def coef_rx_word(range_, offset, position, tag):
    return range_ | offset << 9 | position << 18 | tag << 88


def unpack_coef_rx(word):
    return word & 0x1FF, word >> 9 & 0x1FF, word >> 18 & 0xFFFFFFFF, word >> 88 & 0xFF


class CodingUnit:
    def __init__(self, x, y, w, h, qt_depth, mtt_depth, tag):
        self.x, self.y, self.w, self.h = x, y, w, h
        self.qt_depth = qt_depth
        self.mtt_depth = mtt_depth
        self.tag = tag
        self.tree = TREE_JOINT
        self.pred = PRED_INTRA
        self.umve = 0
        self.affine = 0
        self.inter_dir = 0
        self.ref = [0, 0]
        self.amvr = 0
        self.merge_idx = 0
        self.umve_step = 0
        self.umve_dir = 0
        self.modes = [0, 0, 0, 0]
        self.chroma = 0
        self.cbf_y = 0
        self.cbf_u = 0
        self.cbf_v = 0
        self.shape = 0
        self.cbf_parts = []
        self.ipf = 0
        self.pbt = 0
        self.ext_amvr = 0
        self.smvd = 0
        self.raw = 0
        self.ipcm = 0
        self.mvds = []


SliceResult = namedtuple('SliceResult', ['records', 'handoffs', 'error', 'lcu_stats'])


# SLICE DECODER

class SliceDecoder:
    def __init__(self, command, words, coefficient_decoder, slice_count=0, trace=None):
        self.command = command
        self.seq = command.seq
        self.trace = trace
        self.words = words
        self.coefficient_decoder = coefficient_decoder
        self.slice_count = slice_count
        self.pic_height = 8 * command.pic_height8
        self.first_lcu = command.first_lcu_y * command.pic_width_lcu + command.first_lcu_x
        self.contexts = ContextStore()
        self.neighbors = {}
        self.column_writers = {}
        self.records = []
        self.handoffs = []
        self.cu_count = 0
        self.last_cu = None
        self.size_class = 0
        self.qp_delta = 0
        self.phase = 'lcu'
        self.lcu_stats = []
        self.stats = None
        self.bypass_half = False
        self.engine = None

    def run(self):
        try:
            # A refused command decodes no bin, and its words are dropped like those of any slice in error.
            if sequence_refused(self.seq):
                raise SliceError(UNSUPPORTED)
            self.slice_data()
            error = 0
        except SliceError as error_event:
            error = error_event.code
        self.records.append(slice_end_record(error, self.slice_count))
        return SliceResult(self.records, self.handoffs, error, self.lcu_stats)

    def slice_data(self):
        self.engine = ArithmeticDecoder.start(self.words)

        width = self.command.pic_width_lcu
        for index in range(self.command.lcu_count):
            raster = self.first_lcu + index
            self.lcu(index, raster % width, raster // width)
            self.phase = 'end'
            end_of_slice = self.terminate('end_of_slice_flag')
            last = index == self.command.lcu_count - 1
            if end_of_slice != last:
                raise SliceError(MISSING_END)
        self.finish_slice()

    def finish_slice(self):
        if (self.engine.position - 1) >> 6 != len(self.words) - 1:
            raise SliceError(TRAILING_DATA)

    # BIN PRIMITIVES

    def context_bin(self, element, key):
        state = self.engine_state()
        value = self.contexts.read(key, self.size_class)
        bin_value, value = self.engine.decode_context(value)
        self.contexts.write(key, self.size_class, value)
        self.count_bin('context')
        self.trace_bin(element, key, state, bin_value)
        return bin_value

    def bypass_bin(self, element):
        state = self.engine_state()
        bin_value = self.engine.decode_bypass()
        self.count_bin('bypass')
        self.trace_bin(element, None, state, bin_value)
        return bin_value

    def engine_state(self):
        return self.engine.range, self.engine.offset, self.engine.position

    def trace_bin(self, element, key, state, bin_value):
        if self.trace is None:
            return
        if key is None:
            where = 'bypass'
        elif key == 'terminating':
            where = key
        elif CONTEXT_LOCATIONS[key][0] == 'resident':
            where = f'{key[0]}+{key[1]} resident {CONTEXT_LOCATIONS[key][1]}'
        else:
            _, bank, word, slot = CONTEXT_LOCATIONS[key]
            where = f'{key[0]}+{key[1]} bank {bank} address {self.size_class * WORDS_PER_CLASS + word} slot {slot}'
        self.trace.append(f'{self.cu_count:5d} {element:24s} {where:40s} R {state[0]:3d} V {state[1]:3d} '
                          f'P {state[2]:7d} bin {bin_value}')

    def count_bin(self, kind):
        if self.stats is None:
            return
        if kind == 'bypass':
            self.stats[self.phase + '_bypass'] += 1
            if not self.bypass_half:
                self.stats[self.phase + '_bypass_cycles'] += 1
            self.bypass_half = not self.bypass_half
        else:
            self.stats[self.phase + '_' + kind] += 1
            self.bypass_half = False

    # BINARIZATIONS

    def flag(self, element, key):
        return self.context_bin(element, key)

    def truncated_unary(self, element, maximum, keys):
        # keys[k] is the context of bin k, None for a bypass bin
        value = 0
        while value < maximum:
            key = keys[value]
            bin_value = self.context_bin(element, key) if key is not None else self.bypass_bin(element)
            if bin_value == 0:
                break
            value += 1
        return value

    def context_value(self, element, keys):
        # one context bin per bit, MSB first
        value = 0
        for key in keys:
            value = value << 1 | self.context_bin(element, key)
        return value

    def zeros_before_one(self, element, maximum, keys):
        # value = number of 0 bins before a 1, with no 1 after the maximum; bin k in context keys[min(k, last)]
        value = 0
        while value < maximum and not self.context_bin(element, keys[min(value, len(keys) - 1)]):
            value += 1
        return value

    def zeros_bypass(self, element, maximum):
        # number of 0 bypass bins before a 1, with no 1 after the maximum
        value = 0
        while value < maximum and not self.bypass_bin(element):
            value += 1
        return value

    def bypass_value_lsb(self, element, bits):
        value = 0
        for bit in range(bits):
            value |= self.bypass_bin(element) << bit
        return value

    def bypass_value(self, element, bits):
        value = 0
        for _ in range(bits):
            value = value << 1 | self.bypass_bin(element)
        return value

    def exp_golomb(self, element):
        # prefix of zeros capped at 15, so a corrupt stream cannot run away
        prefix = 0
        while prefix < 15 and not self.bypass_bin(element):
            prefix += 1
        suffix = 0
        for _ in range(prefix):
            suffix = suffix << 1 | self.bypass_bin(element)
        return (1 << prefix) - 1 + suffix

    def terminate(self, element):
        state = self.engine_state()
        bin_value = self.engine.decode_terminate()
        self.count_bin('terminate')
        self.trace_bin(element, 'terminating', state, bin_value)
        return bin_value

    # NEIGHBORS

    def neighbor(self, x, y):
        if x < 0 or y < 0:
            return UNAVAILABLE
        return self.neighbors.get((x >> 2, y >> 2), UNAVAILABLE)

    def count_above_read(self, x, y):
        # line-buffer reads as the model sees them, with the age of the CU that wrote the entry
        if self.stats is None or y == 0:
            return
        column = x >> 2
        self.stats['above_banks'][column & 7] += 1
        if y % LCU_SIZE == 0:
            self.stats['above_banks_top'][column & 7] += 1
        writers = self.column_writers.get(column)
        if writers is None:
            return
        (latest, latest_width), previous = writers
        age = self.cu_count - latest
        if age <= 3:
            self.stats['above_age'][age] += 1
            if latest_width == 4 and age >= 2:
                self.stats['above_age_4wide'] += 1
            if previous is not None and self.cu_count - previous[0] <= 3:
                self.stats['above_two_recent'] += 1

    def store_neighbors(self, cu):
        for column in range(cu.x >> 2, (cu.x + cu.w) >> 2):
            latest = self.column_writers.get(column)
            self.column_writers[column] = ((self.cu_count, cu.w), latest[0] if latest else None)
        inter_dir = cu.inter_dir if cu.pred == PRED_INTER else 0
        for uy in range(cu.y >> 2, (cu.y + cu.h) >> 2):
            for ux in range(cu.x >> 2, (cu.x + cu.w) >> 2):
                pu = pu_index(cu, 4 * ux, 4 * uy)
                self.neighbors[(ux, uy)] = Neighbor(
                    log2_width=log2(cu.w), log2_height=log2(cu.h), skip=int(cu.pred == PRED_SKIP),
                    intra=int(cu.pred == PRED_INTRA), affine=cu.affine, intra_mode=cu.modes[pu],
                    inter_dir=inter_dir, ref_l0=cu.ref[0], ref_l1=cu.ref[1])

    # LCU

    def lcu(self, index, lcu_x, lcu_y):
        self.phase = 'lcu'
        self.stats = {key: 0 for key in STAT_KEYS}
        self.stats['lcu_x'] = lcu_x
        self.stats['lcu_y'] = lcu_y
        self.stats['above_banks'] = [0] * 8
        self.stats['above_banks_top'] = [0] * 8
        self.stats['above_age'] = [0] * 4
        self.stats['above_age_4wide'] = 0
        self.stats['above_two_recent'] = 0
        self.stats['cu_sizes'] = {}
        self.stats['chroma_nodes'] = []
        self.stats['splits'] = {}
        self.stats['intra_tools'] = set()
        self.stats['inter_tools'] = set()
        self.stats['depth_max'] = (0, 0)
        self.lcu_stats.append(self.stats)
        self.bypass_half = False

        if self.command.qp_delta:
            self.lcu_qp_delta()
        merge, sao = self.sao_controls(index, lcu_x, lcu_y)
        # one flag for each component whose ALF the picture turns on
        alf_on = (self.command.alf, self.command.alf_cb, self.command.alf_cr)
        alf = [self.flag('alf_flag', ('ALF_FLAG', 0)) if alf_on[c] else 0 for c in range(3)]
        self.records.append(lcu_record(lcu_x, lcu_y, merge, sao, alf, self.qp_delta))
        self.stats['records'] += 1

        self.coding_tree(lcu_x * LCU_SIZE, lcu_y * LCU_SIZE, LCU_SIZE, LCU_SIZE, 0, 0, CONS_NONE)


    def sao_controls(self, index, lcu_x, lcu_y):
        # Merge with the left or above LCU of the slice, else a mode, four offsets and a band or edge class for each
        # component whose SAO the slice turns on. Fields per component: (mode, position, second band, offsets),
        # mode 0 off, 1 band, 2 edge.
        sao = [(0, 0, 0, (0, 0, 0, 0))] * 3
        sao_on = (self.command.sao, self.command.sao_cb, self.command.sao_cr)
        if not any(sao_on):
            return 0, sao
        raster = self.first_lcu + index
        left_ok = lcu_x > 0 and raster - 1 >= self.first_lcu
        above_ok = lcu_y > 0 and raster - self.command.pic_width_lcu >= self.first_lcu
        merge = 0
        if left_ok and above_ok:
            if self.flag('sao_merge_left', ('SAO_MERGE', 1)):
                merge = MERGE_LEFT
            elif self.flag('sao_merge_above', ('SAO_MERGE', 2)):
                merge = MERGE_ABOVE
        elif left_ok or above_ok:
            if self.flag('sao_merge_one', ('SAO_MERGE', 0)):
                merge = MERGE_LEFT if left_ok else MERGE_ABOVE
        if merge:
            return merge, sao
        for c in range(3):
            if not sao_on[c] or self.flag('sao_off', ('SAO_MODE', 0)):
                continue
            if self.bypass_value('sao_band', 1):
                offsets = []
                for _ in range(4):
                    value = 0
                    if not self.flag('sao_offset_zero', ('SAO_OFFSET', 0)):
                        value = 1 + self.zeros_bypass('sao_offset_abs', 6)
                        if self.bypass_value('sao_offset_sign', 1):
                            value = -value
                    offsets.append(value)
                start = self.bypass_value_lsb('sao_band_start', 5)
                order = 1 + self.zeros_bypass('sao_band_order', 3)
                distance = (1 << order) - 2 + self.bypass_value('sao_band_bits', order % 4)
                sao[c] = (1, start, (start + 2 + distance) % 32, tuple(offsets))
            else:
                offsets = []
                for edge_class, maximum in zip(EDGE_CLASSES, EDGE_MAXIMA):
                    count = self.zeros_bypass('sao_edge_offset', maximum)
                    if edge_class == 0:
                        offsets.append(EDGE_VALLEY[count])
                    elif edge_class == 4:
                        offsets.append(-EDGE_VALLEY[count])
                    else:
                        offsets.append(-count if edge_class == 3 else count)
                sao[c] = (2, self.bypass_value_lsb('sao_edge_type', 2), 0, tuple(offsets))
        return 0, sao

    def lcu_qp_delta(self):
        # The code counts the 0s before a 1, capped at 126: an odd code is a positive delta of (code + 1) / 2 and an
        # even one a negative delta of code / 2. Bin 0's context follows the previous LCU's delta in the slice.
        keys = [('QP_DELTA', int(self.qp_delta != 0)), ('QP_DELTA', 2), ('QP_DELTA', 3)]
        code = self.zeros_before_one('lcu_qp_delta', 126, keys)
        self.qp_delta = (code + 1) >> 1 if code & 1 else -(code >> 1)
    # CODING TREE

    def split_neighbor_count(self, x, y, w, h):
        left = self.neighbor(x - 1, y)
        above = self.neighbor(x, y - 1)
        count = 0
        if left.log2_width and left.log2_height < log2(h):
            count += 1
        if above.log2_width and above.log2_width < log2(w):
            count += 1
        return count

    def count_small_neighbors(self, x, y, w, h):
        left = self.neighbor(x - 1, y)
        above = self.neighbor(x, y - 1)
        if left.log2_width and left.log2_height == 2 and log2(h) > 2:
            self.stats['split_left_4high'] += 1
        if above.log2_width == 2 and log2(w) > 2:
            self.stats['split_above_4wide'] += 1

    def split_mode(self, x, y, w, h, options):
        # Bins are coded only where more than one outcome is allowed, as the reference decoder parses them.
        crossing = y + h > self.pic_height
        coded = options.none + sum(options[1:]) > 1
        if coded and not crossing:
            self.count_above_read(x, y)
        if coded and (options.qt or not crossing):
            self.count_small_neighbors(x, y, w, h)
        n = self.split_neighbor_count(x, y, w, h)
        non_qt = options.bt_hor or options.bt_ver or options.eqt_hor or options.eqt_ver
        if options.qt:
            if not (non_qt or options.none):
                return 'QT'
            # The 128x128 node of an I slice has a split context of its own.
            qt_key = ('QT', 3) if self.command.slice_type == SLICE_I and w == LCU_SIZE else ('QT', n)
            if self.flag('qt_split_flag', qt_key):
                return 'QT'
        if not non_qt:
            return 'NONE'
        if options.none and not self.flag('bet_split_flag', ('BET', n + bet_context_offset(w, h))):
            return 'NONE'
        bt_any = options.bt_hor or options.bt_ver
        eqt_any = options.eqt_hor or options.eqt_ver
        eqt = self.flag('split_type_flag', ('SPLIT_TYPE', n)) if bt_any and eqt_any else int(eqt_any)
        hor_ok, ver_ok = (options.eqt_hor, options.eqt_ver) if eqt else (options.bt_hor, options.bt_ver)
        if hor_ok and ver_ok:
            if (w, h) == (LCU_SIZE, LCU_SIZE // 2):
                key = ('SPLIT_DIR_LARGE', 0)
            elif (w, h) == (LCU_SIZE // 2, LCU_SIZE):
                key = ('SPLIT_DIR_TALL', 0)
            else:
                key = ('SPLIT_DIR', 0 if w == h else (1 if w > h else 2))
            vertical = self.flag('split_dir_flag', key)
        else:
            vertical = int(ver_ok)
        return ('EQT_' if eqt else 'BT_') + ('VER' if vertical else 'HOR')

    def count_boundary_choice(self, w, h, crossing, split):
        if (w, h) == (LCU_SIZE, LCU_SIZE // 2):
            if crossing:
                self.stats['crossing_' + split[3:].lower()] += 1
            else:
                self.stats['large_' + ('whole' if split == 'NONE' else split[3:].lower())] += 1
        elif crossing and (w, h) == (LCU_SIZE, LCU_SIZE) and self.command.slice_type == SLICE_I:
            self.stats['root_quad' if split == 'QT' else 'root_whole'] += 1

    def coding_tree(self, x, y, w, h, qt_depth, mtt_depth, cons, tree=TREE_JOINT):
        if y >= self.pic_height:
            return

        self.phase = 'partition'
        crossing = y + h > self.pic_height
        options = split_options(w, h, qt_depth, mtt_depth, self.seq, self.command.slice_type, crossing)
        self.node = (x, y, w, h, qt_depth, mtt_depth, options)
        split = self.split_mode(x, y, w, h, options)
        self.count_boundary_choice(w, h, crossing, split)
        key = (w, h, split, crossing)
        self.stats['splits'][key] = self.stats['splits'].get(key, 0) + 1

        if self.command.slice_type != SLICE_I and cons == CONS_NONE and decides_cons(split, w, h):
            cons = CONS_INTRA if self.flag('cons_pred_mode_flag', ('CONS', 0)) else CONS_INTER
            self.stats['cons_flags'] += 1
            self.stats['cons_intra'] += cons == CONS_INTRA

        if split == 'NONE':
            self.stats['depth_max'] = max(self.stats['depth_max'], (mtt_depth, qt_depth))
            self.coding_unit(x, y, w, h, qt_depth, mtt_depth, cons, tree)
            return

        separate = tree == TREE_JOINT and separate_tree(split, w, h)
        child_tree = TREE_LUMA if separate else tree
        deeper = split == 'QT'
        for child in child_nodes(x, y, w, h, split):
            self.coding_tree(*child, qt_depth + deeper, mtt_depth + (not deeper), cons, child_tree)
        if separate:
            self.chroma_unit(x, y, w, h, qt_depth, mtt_depth)
            self.stats['chroma_nodes'].append((split, w, h, cons, self.cu.pred, self.cu.cbf_u | self.cu.cbf_v, x, y))

    # CODING UNIT

    def coding_unit(self, x, y, w, h, qt_depth, mtt_depth, cons, tree):
        self.phase = 'cu'
        cu = CodingUnit(x, y, w, h, qt_depth, mtt_depth, self.cu_count & 0xFF)
        cu.tree = tree
        self.cu = cu
        # one set of bank contexts for every CU size, as in the reference decoder
        self.size_class = 0
        self.stats['cus'] += 1
        self.stats['luma_only_cus'] += tree == TREE_LUMA
        if min(w, h) == 4:
            self.stats['cus_4px'] += 1
        self.stats['cu_sizes'][(w, h)] = self.stats['cu_sizes'].get((w, h), 0) + 1
        left = self.neighbor(x - 1, y)
        above = self.neighbor(x, y - 1)

        if self.command.slice_type == SLICE_I or cons == CONS_INTRA:
            cu.pred = PRED_INTRA
            self.intra_syntax(cu)
        elif self.flag('skip_flag', ('SKIP', 3 if w * h < 64 else left.skip + above.skip)):
            cu.pred = PRED_SKIP
            self.merge_syntax(cu, left, above)
        elif self.flag('direct_flag', ('DIRECT', 1 if w * h < 64 or max(w, h) > 64 else 0)):
            cu.pred = PRED_DIRECT
            self.merge_syntax(cu, left, above)
            self.residual_syntax(cu, direct=True)
        elif cons == CONS_INTER or not self.flag('intra_flag', ('INTRA', intra_flag_context(w, h, left, above))):
            cu.pred = PRED_INTER
            self.inter_syntax(cu, left, above)
        else:
            cu.pred = PRED_INTRA
            self.intra_syntax(cu)

        self.records.append(cu_record(cu))
        self.stats['records'] += 1 + len(cu.mvds)
        for list_index, mvd in cu.mvds:
            self.records.append(mvd_record(list_index, mvd, cu.tag))
        if cu.cbf_y or cu.cbf_u or cu.cbf_v or cu.raw:
            self.residual_handoff(cu)
        self.store_neighbors(cu)
        self.last_cu = cu
        self.cu_count += 1

    def chroma_unit(self, x, y, w, h, qt_depth, mtt_depth):
        # Chroma of a node whose children are luma-only, after its last luma CU. Its prediction follows that CU, and
        # its bank contexts keep that CU's size class. It writes no neighbor entry.
        self.phase = 'cu'
        cu = CodingUnit(x, y, w, h, qt_depth, mtt_depth, self.cu_count & 0xFF)
        cu.tree = TREE_CHROMA
        self.cu = cu
        self.stats['chroma_units'] += 1
        cu.pred = PRED_INTRA if self.last_cu.pred == PRED_INTRA else PRED_INTER
        self.stats['chroma_intra'] += cu.pred == PRED_INTRA
        if cu.pred == PRED_INTRA:
            cu.chroma = self.chroma_mode()
        # The IPCM rule holds across the split: an IPCM last luma CU with DM chroma leaves the unit's chroma raw.
        if self.last_cu.ipcm:
            self.stats['intra_tools'].update([
                ('ipcm chroma unit', cu.chroma == 0, self.command.slice_type),
                ('ipcm', TREE_LUMA, cu.chroma == 0, self.command.slice_type, self.seq.bit_depth)])
        if self.last_cu.ipcm and cu.chroma == 0:
            cu.raw = RAW_CHROMA
        else:
            cu.cbf_u = self.flag('cbf_u', ('CBF_U', 0))
            cu.cbf_v = self.flag('cbf_v', ('CBF_V', 0))
        self.records.append(cu_record(cu))
        self.stats['records'] += 1
        if cu.cbf_u or cu.cbf_v or cu.raw:
            self.stats['chroma_residuals'] += 1
            self.residual_handoff(cu)
        self.cu_count += 1

    def merge_syntax(self, cu, left, above):
        if self.seq.umve:
            cu.umve = self.flag('umve_flag', ('UMVE', 0))
        if cu.umve:
            cu.merge_idx = self.truncated_unary('umve_base_idx', 1, [('UMVE_BASE', 0)])
            # A 1 ends the step index: the first bin in context, the others bypass
            cu.umve_step = 0
            if not self.flag('umve_step_first', ('UMVE_STEP', 0)):
                cu.umve_step = 1
                while cu.umve_step < 4 and not self.bypass_value('umve_step_rest', 1):
                    cu.umve_step += 1
            first = self.flag('umve_dir_first', ('UMVE_DIR', 0))
            cu.umve_dir = first << 1 | self.flag('umve_dir_second', ('UMVE_DIR', 1))
            return
        if self.seq.affine and cu.w >= 16 and cu.h >= 16:
            cu.affine = self.flag('affine_flag', ('AFFINE', 0))
        if cu.affine:
            cu.merge_idx = self.truncated_unary('affine_merge_idx', 4, [('AFF_MERGE', k) for k in range(4)])
        else:
            # 2 candidates in a P slice and 4 in a B slice, then the HMVP candidates
            maximum = (1 if self.command.slice_type == SLICE_P else 3) + self.seq.hmvp_count
            self.stats['inter_tools'].add(('skip_idx max', self.command.slice_type, maximum - self.seq.hmvp_count,
                                           self.seq.hmvp_count))
            cu.merge_idx = self.truncated_unary('cu_skip_idx', maximum, [('SKIP_IDX', k) for k in range(maximum)])
            if cu.merge_idx == maximum:
                self.stats['inter_tools'].add(('skip_idx at max', self.command.slice_type, self.seq.hmvp_count))

    def inter_syntax(self, cu, left, above):
        if self.seq.affine and cu.w >= 16 and cu.h >= 16:
            cu.affine = self.flag('affine_flag', ('AFFINE', 0))
        if self.seq.amvr:
            if self.seq.ext_amvr and not cu.affine:
                cu.ext_amvr = self.flag('ext_amvr_flag', ('EXT_AMVR', 0))
                self.stats['inter_tools'].add(('ext_amvr', cu.ext_amvr))
            if cu.affine:
                cu.amvr = self.truncated_unary('amvr_idx', 2, [('AFF_AMVR', k) for k in range(2)])
            else:
                cu.amvr = self.truncated_unary('amvr_idx', 4, [('AMVR', k) for k in range(4)])
        if self.command.slice_type == SLICE_B:
            # A CU under 64 pixels codes the bi-prediction bin in a context of its own, and a conforming stream
            # gives it 0 there.
            small = cu.w * cu.h < 64
            self.stats['small_b_inter'] += small
            if small:
                bi = self.flag('inter_dir_bi_small', ('INTER_DIR', 2))
            else:
                bi = self.flag('inter_dir_bi', ('INTER_DIR', 0))
            cu.inter_dir = 3 if bi else 1 + self.flag('inter_dir_list', ('INTER_DIR', 1))
        else:
            cu.inter_dir = 1
        # SMVD codes list 0 only: both reference indices are 0 and list 1 mirrors its difference.
        if (self.seq.smvd and self.command.smvd_slice and cu.inter_dir == 3 and not cu.affine
                and not cu.ext_amvr):
            cu.smvd = self.flag('smvd_flag', ('SMVD', 0))
            self.stats['inter_tools'].add(('smvd', cu.smvd))
        elif self.seq.smvd and cu.inter_dir == 3:
            reason = 'slice' if not self.command.smvd_slice else 'affine' if cu.affine else 'ext_amvr'
            self.stats['inter_tools'].add(('no smvd', reason))

        num_ref = (self.command.num_ref_l0, self.command.num_ref_l1)
        for list_index in (0, 1):
            if not cu.inter_dir >> list_index & 1 or cu.smvd and list_index == 1:
                continue
            if num_ref[list_index] > 1 and not cu.smvd:
                keys = [('REF', min(k, 2)) for k in range(num_ref[list_index] - 1)]
                cu.ref[list_index] = self.truncated_unary('ref_idx', num_ref[list_index] - 1, keys)
            first = self.mvd()
            second = self.mvd() if cu.affine else (0, 0)
            cu.mvds.append((list_index, (first, second)))
        self.residual_syntax(cu)

    def mvd(self):
        values = []
        for component in (0, 1):
            value = 0
            if self.flag('mvd_gt0', ('MVD_GT0', component)):
                magnitude = 1
                if self.flag('mvd_gt1', ('MVD_GT1', component)):
                    magnitude = 2
                    if self.flag('mvd_gt2', ('MVD_GT2', component)):
                        parity = self.bypass_value('mvd_parity', 1)
                        magnitude = 3 + 2 * self.exp_golomb('mvd_abs_minus3_half') + parity
                value = -magnitude if self.bypass_value('mvd_sign', 1) else magnitude
            values.append(value)
        return tuple(values)

    def intra_syntax(self, cu):
        if self.seq.dt:
            cu.shape = self.dt_shape(cu)
        for pu, (px, py, _, _) in enumerate(prediction_units(cu)):
            left = self.neighbor(px - 1, py)
            above = self.neighbor(px, py - 1)
            if pu == 1:
                self.count_above_read(px, py)
            mode_left = self.unit_mode(cu, left, px - 1, py)
            mode_above = self.unit_mode(cu, above, px, py - 1)
            if mode_left == mode_above:
                mpm = (0, 2 if mode_left == 0 else mode_left)
            else:
                mpm = (min(mode_left, mode_above), max(mode_left, mode_above))
            self.mpm = (pu, mpm)

            if self.flag('mpm_flag', ('MPM_FLAG', 0)):
                mode = mpm[self.flag('mpm_idx', ('MPM_IDX', 0))]
            else:
                mode = self.context_value('rem_mode', [('REM_MODE', k) for k in range(5)])
                if mode >= min(mpm):
                    mode += 1
                if mode >= max(mpm):
                    mode += 1
            cu.modes[pu] = mode
        cu.ipcm = int(self.seq.ipcm and cu.shape == 0 and cu.modes[0] == IPCM_MODE)
        if cu.tree == TREE_JOINT:
            cu.chroma = self.chroma_mode()
        ipf_coded = self.seq.ipf and not cu.ipcm and cu.shape == 0 and cu.w < LCU_SIZE and cu.h < LCU_SIZE
        if ipf_coded:
            cu.ipf = self.flag('ipf_flag', ('IPF', 0))
        self.count_intra_tools(cu, ipf_coded)

        # IPCM codes no luma cbf, and no chroma cbf with DM chroma; those planes are raw.
        if cu.ipcm:
            cu.raw = RAW_LUMA
        elif cu.shape:
            cu.cbf_parts = [self.flag('cbf_y', ('CBF_Y', 0)) for _ in range(4)]
            cu.cbf_y = int(any(cu.cbf_parts))
        else:
            cu.cbf_y = self.flag('cbf_y', ('CBF_Y', 0))
        if cu.tree == TREE_JOINT:
            if cu.ipcm and cu.chroma == 0:
                cu.raw |= RAW_CHROMA
            else:
                cu.cbf_u = self.flag('cbf_u', ('CBF_U', 0))
                cu.cbf_v = self.flag('cbf_v', ('CBF_V', 0))

    def count_intra_tools(self, cu, ipf_coded):
        seen = self.stats['intra_tools']
        inter_slice = self.command.slice_type != SLICE_I
        if cu.shape:
            horizontal_ok, vertical_ok = dt_directions(cu.w, cu.h, self.seq)
            seen.update([('dt shape', cu.shape), ('dt size', cu.w, cu.h),
                         ('dt both directions' if horizontal_ok and vertical_ok else 'dt one direction',)])
            if cu.tree == TREE_LUMA:
                seen.add(('dt luma only',))
            if any(value % LCU_SIZE == 0 for value in (cu.x, cu.y, cu.x + cu.w, cu.y + cu.h)):
                seen.add(('dt lcu edge',))
            if cu.x == 0 or cu.y == 0 or cu.y + cu.h == self.pic_height:
                seen.add(('dt picture edge',))
            if inter_slice:
                seen.add(('dt in inter slice',))
        elif self.seq.dt and any(dt_directions(cu.w, cu.h, self.seq._replace(max_dt_code=2))) \
                and not any(dt_directions(cu.w, cu.h, self.seq)):
            seen.add(('dt refused by size',))
        if self.seq.ipf:
            if ipf_coded:
                seen.add(('ipf', cu.tree))
                if inter_slice:
                    seen.add(('ipf', 'inter slice'))
            if cu.shape:
                seen.add(('no ipf dt',))
            if max(cu.w, cu.h) == LCU_SIZE:
                seen.add(('no ipf large',))
        if cu.ipcm and cu.tree == TREE_JOINT:
            seen.add(('ipcm', TREE_JOINT, cu.chroma == 0, self.command.slice_type, self.seq.bit_depth))

    def dt_shape(self, cu):
        horizontal_ok, vertical_ok = dt_directions(cu.w, cu.h, self.seq)
        if not (horizontal_ok or vertical_ok) or not self.flag('intra_dt_flag', ('DT', 0)):
            return 0
        if horizontal_ok and vertical_ok:
            horizontal = self.flag('dt_direction', ('PART_SIZE', 0))
        else:
            horizontal = int(horizontal_ok)
        if horizontal:
            if self.flag('dt_even', ('PART_SIZE', 1)):
                return SHAPE_HOR_STRIPS
            return SHAPE_DOWN if self.flag('dt_position', ('PART_SIZE', 2)) else SHAPE_UP
        if self.flag('dt_even', ('PART_SIZE', 3)):
            return SHAPE_VER_STRIPS
        return SHAPE_RIGHT if self.flag('dt_position', ('PART_SIZE', 4)) else SHAPE_LEFT

    def chroma_mode(self):
        keys = [('CHROMA', 0), ('CHROMA', 1), ('CHROMA', 1), ('CHROMA', 1)]
        if not self.seq.tscpm:
            return self.truncated_unary('intra_chroma_pred_mode', 4, keys)
        # The TSCPM bin follows the first bin when the mode is not DM.
        if not self.flag('chroma_not_dm', keys[0]):
            return 0
        self.stats['intra_tools'].update([('tscpm', self.cu.tree)] + [('tscpm', 'inter slice')] * (
            self.command.slice_type != SLICE_I))
        if self.flag('chroma_tscpm', ('TSCPM', 0)):
            return TSCPM_MODE
        return 1 + self.truncated_unary('intra_chroma_pred_mode', 3, keys[1:])

    def unit_mode(self, cu, entry, x, y):
        # An earlier unit of the same CU is a neighbor with its own mode.
        if cu.x <= x < cu.x + cu.w and cu.y <= y < cu.y + cu.h:
            return cu.modes[pu_index(cu, x, y)]
        return entry.intra_mode if entry.intra else 0

    def residual_syntax(self, cu, direct=False):
        # Inter residual flags. A luma-only CU codes no ctp_zero_flag and no chroma cbf, so its cbf_y is coded.
        joint = cu.tree == TREE_JOINT
        if joint and not direct and self.flag('ctp_zero_flag', ('CTP', 1 if max(cu.w, cu.h) > 64 else 0)):
            return
        if self.seq.pbt and pbt_allowed(cu.w, cu.h):
            cu.pbt = self.flag('tb_split', ('TB_SPLIT', 0))
            self.stats['inter_tools'].update([('pbt', (cu.w, cu.h)), ('pbt parts', 4 * cu.pbt),
                                              ('pbt', 'direct' if direct else 'AMVP' if joint else 'luma only')])
        elif self.seq.pbt:
            self.stats['inter_tools'].add(('no pbt', (cu.w, cu.h)))
        if joint:
            cu.cbf_u = self.flag('cbf_u', ('CBF_U', 0))
            cu.cbf_v = self.flag('cbf_v', ('CBF_V', 0))
        if cu.pbt:
            cu.cbf_parts = [self.flag('cbf_y', ('CBF_Y', 0)) for _ in range(4)]
            cu.cbf_y = int(any(cu.cbf_parts))
        elif cu.cbf_u or cu.cbf_v or not joint:
            cu.cbf_y = self.flag('cbf_y', ('CBF_Y', 0))
        else:
            cu.cbf_y = 1

    # RESIDUAL HANDOFF

    def residual_handoff(self, cu):
        engine = self.engine
        tx = coef_tx_word(engine.range, engine.offset, engine.position, cu, self.seq.bit_depth)
        rx = self.coefficient_decoder(tx)
        self.handoffs.append((tx, rx))
        self.stats['handoffs'] += 1
        self.stats['raw_bits'] += raw_bits(cu.w, cu.h, cu.raw, self.seq.bit_depth)
        if self.trace is not None:
            self.trace.append(f'{self.cu_count:5d} handoff tx {tx:024x} rx {rx:024x}')
        self.bypass_half = False
        range_, offset, position, tag = unpack_coef_rx(rx)
        if position - engine.position > 384:
            self.stats['long_residuals'] += 1
        if tag != cu.tag or position > engine.end or position < engine.position:
            raise SliceError(BAD_POSITION)
        engine.range = range_
        engine.offset = offset
        engine.position = position


STAT_KEYS = ['lcu_context', 'lcu_bypass', 'lcu_bypass_cycles', 'partition_context',
             'cu_context', 'cu_bypass', 'cu_bypass_cycles', 'end_terminate', 'cus', 'handoffs', 'records',
             'long_residuals', 'cons_flags', 'cus_4px', 'cons_intra', 'small_b_inter', 'split_left_4high',
             'split_above_4wide', 'root_whole', 'root_quad', 'crossing_hor', 'crossing_ver', 'large_whole',
             'large_hor', 'large_ver', 'chroma_units', 'chroma_intra', 'chroma_residuals', 'luma_only_cus', 'raw_bits']


# Cycles of a handoff outside residual decoding: the import alone, with coef_tx_ready at 1 whenever no handoff is
# outstanding (the integration requirement); release 2.0's budget allowed one more cycle of wait.
HANDOFF_CYCLES = 1


def lcu_cycle_estimate(stats, handoff_cycles=HANDOFF_CYCLES):
    # LCU-time formula of the specification with the model's bin counts, no listed bubbles and no realignment
    decoder = (6 + stats['lcu_context'] + stats['lcu_bypass_cycles'] + stats['end_terminate']
               + stats['partition_context'] + stats['cu_context'] + stats['cu_bypass_cycles']
               + handoff_cycles * stats['handoffs'])
    return decoder, max(decoder, 8 * stats['records'])


def decode_slice(command_words, words, coefficient_decoder, slice_count=0, trace=None):
    return SliceDecoder(parse_command(*command_words), words, coefficient_decoder, slice_count, trace).run()


# CASE FILES

# CFG0, CFG1, CFG2, SEQ0 and SEQ1 of each slice. The expected error code is the one of the slice's end record.
SLICE_WORDS = 5


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                values.append(line)
    return values


class Case:
    def __init__(self, directory):
        self.name = os.path.basename(os.path.normpath(directory))
        slice_words = [int(text, 16) for text in read_hex(os.path.join(directory, 'slices.hex'))]
        self.slices = []
        for index in range(0, len(slice_words), SLICE_WORDS):
            if slice_words[index] == 0xFFFFFFFF:
                break
            if index + SLICE_WORDS > len(slice_words):
                raise ValueError('slices.hex is cut short')
            self.slices.append(tuple(slice_words[index:index + SLICE_WORDS]))

        self.streams = []
        words = []
        for text in read_hex(os.path.join(directory, 'stream.hex')):
            if text.upper() == 'F' * 17:
                break
            value = int(text, 16)
            words.append(value & (2 ** 64 - 1))
            if value >> 64:
                self.streams.append(words)
                words = []
        if words:
            raise ValueError('stream.hex ends without bs_last')

        self.records = []
        for text in read_hex(os.path.join(directory, 'records.hex')):
            if text.upper() == 'F' * 32:
                break
            self.records.append(int(text, 16))

        self.handoffs = []
        for text in read_hex(os.path.join(directory, 'handoffs.hex')):
            if text.upper() == 'F' * 48:
                break
            value = int(text, 16)
            self.handoffs.append((value >> 96, value & (2 ** 96 - 1)))


def check_case(directory, report=print, trace_path=None):
    case = Case(directory)
    if len(case.streams) != len(case.slices):
        report(f'{case.name}: {len(case.slices)} slices but {len(case.streams)} bs_last words')
        return False
    failures = 0
    record_index = 0
    handoff_index = 0
    for slice_index, command_words in enumerate(case.slices):
        sent = []

        def coefficient_decoder(tx):
            nonlocal handoff_index
            if handoff_index >= len(case.handoffs):
                raise SliceError(BAD_POSITION)
            expected_tx, rx = case.handoffs[handoff_index]
            handoff_index += 1
            sent.append((tx, expected_tx))
            return rx

        trace = [] if trace_path else None
        result = decode_slice(command_words, case.streams[slice_index], coefficient_decoder, slice_index, trace)
        if trace_path:
            with open(trace_path, 'a') as handle:
                handle.write(f'slice {slice_index} {parse_command(*command_words)}\n' + '\n'.join(trace)
                             + f'\nslice {slice_index} error {result.error}\n')
        for position, (tx, expected_tx) in enumerate(sent):
            if tx != expected_tx:
                report(f'{case.name} slice {slice_index} handoff {position}: tx {tx:024x}, expected {expected_tx:024x}')
                failures += 1
                break
        ends = (record >> 120 & 0xF for record in case.records[record_index:] if record >> 124 == 4)
        expected_code = next(ends, None)
        if result.error != expected_code:
            report(f'{case.name} slice {slice_index}: error {result.error}, expected {expected_code}')
            failures += 1
        records = result.records if result.error == 0 else result.records[-1:]
        expected_records = case.records[record_index:record_index + len(records)]
        record_index += len(records)
        if records != expected_records:
            for position, record in enumerate(records):
                if position >= len(expected_records) or record != expected_records[position]:
                    other = expected_records[position] if position < len(expected_records) else None
                    report(f'{case.name} slice {slice_index} record {position}: {record:032x}, expected '
                           + (f'{other:032x}' if other is not None else 'none'))
                    break
            failures += 1
    if record_index != len(case.records):
        report(f'{case.name}: {len(case.records) - record_index} records left over')
        failures += 1
    if handoff_index != len(case.handoffs):
        report(f'{case.name}: {len(case.handoffs) - handoff_index} handoffs left over')
        failures += 1
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description='Decode test case directories with the reference model.')
    parser.add_argument('cases', nargs='+')
    parser.add_argument('--trace', help='write every bin of every slice to this file')
    arguments = parser.parse_args()
    if arguments.trace:
        open(arguments.trace, 'w').close()
    passed = True
    for directory in arguments.cases:
        ok = check_case(directory, trace_path=arguments.trace)
        print(f'{directory}: {"PASS" if ok else "FAIL"}')
        passed = passed and ok
    sys.exit(0 if passed else 1)


if __name__ == '__main__':
    main()
