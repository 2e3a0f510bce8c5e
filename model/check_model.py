#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from avs3_model import (  # noqa: E402
    ArithmeticDecoder, Case, CodingUnit, allowed_splits, check_case, child_nodes, decides_cons, pack_context,
    pbt_allowed, prediction_units, pu_index, separate_tree, split_options, RELEASE_2_SEQUENCE, LCU_SIZE, SLICE_I,
    SLICE_P, TREE_LUMA)
from stream_generator import CHROMA_TARGETS, ArithmeticEncoder  # noqa: E402


def random_context(rng):
    init_p = rng.choice([0, 1, 512, 8192, 16383, 16384, 24576, 32767, rng.randrange(32768)])
    return pack_context(rng.randrange(4), init_p, rng.choice([init_p, rng.randrange(32768)]))


def engine_round_trip(seed, bins):
    rng = random.Random(seed)
    contexts = [random_context(rng) for _ in range(8)]
    skew = [rng.random() for _ in contexts]
    sequence = []
    for _ in range(bins):
        draw = rng.random()
        if draw < 0.6:
            index = rng.randrange(len(contexts))
            sequence.append(('context', index, int(rng.random() < skew[index])))
        elif draw < 0.98:
            sequence.append(('bypass', None, rng.randint(0, 1)))
        else:
            sequence.append(('terminate', None, 0))
    sequence.append(('terminate', None, 1))

    encoder = ArithmeticEncoder()
    encoder_contexts = list(contexts)
    for kind, index, value in sequence:
        if kind == 'context':
            encoder_contexts[index] = encoder.encode_context(encoder_contexts[index], value)
        elif kind == 'bypass':
            encoder.encode_bypass(value)
        else:
            encoder.encode_terminate(value)
    words = encoder.words()

    decoder = ArithmeticDecoder.start(words)
    decoder_contexts = list(contexts)
    for position, (kind, index, value) in enumerate(sequence):
        if kind == 'context':
            decoded, decoder_contexts[index] = decoder.decode_context(decoder_contexts[index])
        elif kind == 'bypass':
            decoded = decoder.decode_bypass()
        else:
            decoded = decoder.decode_terminate()
        if decoded != value:
            return f'seed {seed}: bin {position} ({kind}) decodes {decoded}, encoded {value}'
        if not 256 <= decoder.range <= 510 and kind != 'terminate':
            return f'seed {seed}: range {decoder.range} after bin {position}'
    if decoder.position != len(encoder.bits):
        return f'seed {seed}: final position {decoder.position}, {len(encoder.bits)} bits written'
    if decoder_contexts != encoder_contexts:
        return f'seed {seed}: contexts differ at the end'
    return None


# Split parameter sets checked beside release 2.0's: the stock random-access set, the widest ratio with the
# deepest split count, and the smallest sizes
SPLIT_PARAMETER_SETS = [
    RELEASE_2_SEQUENCE,
    RELEASE_2_SEQUENCE._replace(max_bt_log2=7, min_qt_log2=3, max_eqt_log2=6, max_split_times=6),
    RELEASE_2_SEQUENCE._replace(max_bt_log2=7, max_part_ratio_log2=5, max_split_times=13, min_qt_log2=2),
    RELEASE_2_SEQUENCE._replace(max_bt_log2=3, max_eqt_log2=3, max_part_ratio_log2=2, min_qt_log2=7),
]


def partition_rules(seq):
    # Every allowed split gives children of 4 pixels or more within the sequence's aspect ratio, and
    # cons_pred_mode_flag goes with exactly the splits of nodes of 64 pixels or more whose children are below 64.
    # A split of a node of 8 pixels or more a side that gives a 4-pixel side is a chroma-tree split, so no chroma
    # block is 2 pixels wide. With release 2.0's parameters the chroma-tree splits are exactly the directed list.
    ratio = 1 << seq.max_part_ratio_log2
    problems = []
    separate = set()
    for slice_type in (SLICE_I, SLICE_P):
        # every node that the allowed splits reach from the LCU
        seen = set()
        stack = [(LCU_SIZE, LCU_SIZE, 0, 0)]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            w, h, qt_depth, mtt_depth = node
            options = split_options(w, h, qt_depth, mtt_depth, seq, slice_type)
            allowed = allowed_splits(options)
            if (w, h) == (4, 4) and (allowed or not options.none):
                problems.append('4x4 node with a split option')
            large = max(w, h) == LCU_SIZE and min(w, h) == LCU_SIZE // 2
            if qt_depth + mtt_depth >= seq.max_split_times and allowed and not large:
                problems.append(f'{w}x{h} at depths {qt_depth}, {mtt_depth} with a split option')
            if not options.none and not allowed:
                problems.append(f'{w}x{h} at depths {qt_depth}, {mtt_depth} has no outcome')
            for name in allowed:
                children = child_nodes(0, 0, w, h, name)
                if any(min(cw, ch) < 4 or max(cw, ch) > ratio * min(cw, ch) for _, _, cw, ch in children):
                    problems.append(f'{name} of {w}x{h} gives {children}')
                small = w * h >= 64 and min(cw * ch for _, _, cw, ch in children) < 64
                if decides_cons(name, w, h) != small:
                    problems.append(f'{name} of {w}x{h}: cons flag {decides_cons(name, w, h)}')
                narrow = min(min(cw, ch) for _, _, cw, ch in children) == 4
                if narrow and min(w, h) >= 8 and not separate_tree(name, w, h):
                    problems.append(f'{name} of {w}x{h} gives a 4-pixel side outside a chroma tree')
                # A node with a 4-pixel side lies in a luma-only tree already, so it starts none.
                if separate_tree(name, w, h) and min(w, h) >= 8:
                    separate.add((name, w, h))
                deeper = name == 'QT'
                for _, _, cw, ch in children:
                    stack.append((cw, ch, qt_depth + deeper, mtt_depth + (not deeper)))
    if seq == RELEASE_2_SEQUENCE and separate != set(CHROMA_TARGETS):
        problems.append(f'chroma-tree splits {sorted(separate ^ set(CHROMA_TARGETS))} differ from the directed list')
    return problems


def boundary_rules():
    # The crossing nodes of every height remainder, with both outcomes of the coded boundary bin. Crossing nodes are
    # 64 or 128 wide and at least 16 high, so none of them codes cons_pred_mode_flag. A BT hor of a crossing 128x64
    # node leaves a 128x8 node inside exactly when its inside rows are not a multiple of 16, the generator's test.
    problems = []
    for remainder in range(8, LCU_SIZE, 8):
        for slice_type, choices in ((SLICE_I, ('QT', 'NONE')), (SLICE_P, ('BT_HOR', 'BT_VER'))):
            for choice in choices:
                inside = []
                stack = [(0, 0, LCU_SIZE, LCU_SIZE, 0, 0)]
                while stack:
                    x, y, w, h, qt_depth, mtt_depth = stack.pop()
                    if y >= remainder:
                        continue
                    if y + h <= remainder:
                        inside.append((w, h, qt_depth, mtt_depth))
                        continue
                    if h < 16 or w not in (64, 128) or w * h < 1024:
                        problems.append(f'height remainder {remainder}: {w}x{h} node crosses the edge')
                    coded = (w, h) == (LCU_SIZE, LCU_SIZE // 2) or ((w, h) == (LCU_SIZE, LCU_SIZE)
                                                                   and slice_type == SLICE_I)
                    split = choice if coded else 'BT_HOR'
                    if split == 'NONE':
                        continue
                    for child in child_nodes(x, y, w, h, split):
                        deeper = split == 'QT'
                        stack.append((*child, qt_depth + deeper, mtt_depth + (not deeper)))
                where = f'height remainder {remainder}, slice type {slice_type}, {choice}'
                for w, h, qt_depth, mtt_depth in inside:
                    if mtt_depth and split_options(w, h, qt_depth, mtt_depth, RELEASE_2_SEQUENCE).qt:
                        problems.append(f'{where}: quad split allowed at {w}x{h} below a boundary split')
                narrow = any((w, h) == (LCU_SIZE, 8) for w, h, _, _ in inside)
                crossing_large = slice_type == SLICE_P and remainder != LCU_SIZE // 2
                if choice == 'BT_HOR' and crossing_large:
                    if narrow != bool(remainder % (LCU_SIZE // 2) % 16):
                        problems.append(f'{where}: 128x8 node inside {narrow}')
                elif narrow:
                    problems.append(f'{where}: 128x8 node inside')
    return problems


def narrow_units(directory):
    # CU records of 128x8, which the generator must never write
    count = 0
    for record in Case(directory).records:
        if record >> 124 == 2 and (record >> 99 & 7, record >> 96 & 7) == (7, 3):
            count += 1
    return count


def narrow_chroma(directory):
    # Handoffs with a chroma block under 4 pixels, and records of units with chroma and a 4-pixel side
    case = Case(directory)
    count = 0
    for tx, _ in case.handoffs:
        if (tx >> 71 & 3) and min(tx >> 60 & 7, tx >> 63 & 7) < 3:
            count += 1
    for record in case.records:
        if record >> 124 == 2 and record >> 20 & 3 != TREE_LUMA and min(record >> 99 & 7, record >> 96 & 7) < 3:
            count += 1
    return count


def unit_rules():
    # The units of every DT shape tile their CU in the standard's order, with the strips of a quarter side.
    problems = []
    for w in (4, 8, 16, 32, 64):
        for h in (4, 8, 16, 32, 64):
            for shape in range(1, 7):
                cu = CodingUnit(0, 0, w, h, 0, 0, 0)
                cu.shape = shape
                units = prediction_units(cu)
                covered = [(x, y) for ux, uy, uw, uh in units for x in range(ux, ux + uw) for y in range(uy, uy + uh)]
                if sorted(covered) != sorted((x, y) for x in range(w) for y in range(h)):
                    problems.append(f'shape {shape} of {w}x{h}: units {units} do not tile the CU')
                if [pu_index(cu, ux, uy) for ux, uy, _, _ in units] != list(range(len(units))):
                    problems.append(f'shape {shape} of {w}x{h}: unit order')
                if len(units) != (4 if shape in (1, 4) else 2):
                    problems.append(f'shape {shape} of {w}x{h}: {len(units)} units')
    return problems


def record_rules(directory):
    # CU records: the DT bit goes with the shape, cbf_y is the OR of the parts, only DT and PBT CUs use parts above
    # 0, the retired depth bits are 0, and an IPCM luma plane has mode 33, no shape and no luma cbf.
    problems = []
    case = Case(directory)
    for index, record in enumerate(case.records):
        if record >> 124 != 2:
            continue
        following = case.records[index + 1:index + 3] + [0, 0]
        if record >> 12 & 1 and (record >> 83 & 3 != 3 or record >> 79 & 0xF or following[0] >> 123 != 6
                                 or following[1] >> 123 == 7 and following[1] >> 51 & 0xFF == record >> 22 & 0xFF):
            problems.append(f'{record:032x}: SMVD CU without bi-prediction, with a reference index or not one MVD')
        if record >> 14 & 1 and (record >> 88 & 3 == 0 or record >> 30 & 7
                                 or not pbt_allowed(1 << (record >> 99 & 7), 1 << (record >> 96 & 7))):
            problems.append(f'{record:032x}: PBT split of an intra CU or of a size outside the table')
        shape = record >> 30 & 7
        parts = record >> 16 & 0xF
        if (record >> 85 & 1) != (shape != 0) or (record >> 39 & 1) != (parts != 0) or record >> 90 & 7:
            problems.append(f'{record:032x}: DT bit, cbf_y or retired depth bits')
        if parts >> 1 and not shape and not record >> 14 & 1:
            problems.append(f'{record:032x}: cbf_y parts without a transform split')
        if record >> 11 & 1 and (record >> 61 & 0x3F != 33 or shape or parts):
            problems.append(f'{record:032x}: raw luma of a CU that is not IPCM')
    for tx, _ in case.handoffs:
        if tx >> 85 & 7 or (tx >> 73 & 7) == 7 and tx >> 66 & 1:
            problems.append(f'handoff {tx:024x}: reserved bits or an intra PBT split')
    return problems


def main():
    parser = argparse.ArgumentParser(description='Self-test of the reference model and the written cases.')
    parser.add_argument('--cases', default='tests/cases')
    parser.add_argument('--rounds', type=int, default=200)
    arguments = parser.parse_args()

    failures = 0
    for seed in range(arguments.rounds):
        message = engine_round_trip(seed, 50 + seed * 10)
        if message:
            print('engine round trip FAIL:', message)
            failures += 1
    print(f'engine round trip: {arguments.rounds - failures} of {arguments.rounds} sequences pass')

    for seq in SPLIT_PARAMETER_SETS:
        problems = partition_rules(seq)
        for problem in problems[:10]:
            print('partition rules FAIL:', problem)
        print(f'partition rules (min_qt_size {1 << seq.min_qt_log2}, max_bt_size {1 << seq.max_bt_log2}, max_eqt_size '
              f'{1 << seq.max_eqt_log2}, max_part_ratio {1 << seq.max_part_ratio_log2}, max_split_times '
              f'{seq.max_split_times}): {len(problems)} problems')
        failures += len(problems) > 0

    problems = unit_rules()
    for problem in problems[:10]:
        print('unit rules FAIL:', problem)
    print(f'prediction units: {len(problems)} problems')
    failures += len(problems) > 0

    problems = boundary_rules()
    for problem in problems[:10]:
        print('boundary rules FAIL:', problem)
    print(f'boundary rules: {len(problems)} problems')
    failures += len(problems) > 0

    directories = sorted(os.path.join(arguments.cases, name) for name in os.listdir(arguments.cases)
                         if os.path.isdir(os.path.join(arguments.cases, name)))
    if not directories:
        print(f'no cases under {arguments.cases}')
        failures += 1
    for directory in directories:
        try:
            ok = check_case(directory)
        except (OSError, ValueError) as problem:
            print(f'{directory}: {problem}')
            ok = False
        print(f'{directory}: {"PASS" if ok else "FAIL"}')
        failures += not ok
        if ok and narrow_units(directory):
            print(f'{directory}: {narrow_units(directory)} CUs of 128x8 inside the picture')
            failures += 1
        if ok:
            for problem in record_rules(directory)[:5]:
                print(f'{directory}: record rules FAIL: {problem}')
            failures += len(record_rules(directory)) > 0
        if ok and narrow_chroma(directory):
            print(f'{directory}: {narrow_chroma(directory)} handoffs or records with chroma 2 pixels wide')
            failures += 1

    print('check_model:', 'PASS' if failures == 0 else 'FAIL')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
