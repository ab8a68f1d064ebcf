import argparse
import sys
from dataclasses import dataclass, field as dataclass_field, replace

import score

LANES = 8
TERM_SLOTS = 8
SLOT_POSITIONS = 96
BEAT_BITS = 256
NONE16 = 0xFFFF


# BEATS AND CONFIGURATION
@dataclass
class Beat:
    lane: int
    data: int
    doc_id: int = 0
    chunk: int = 0
    field: int = 0
    slot: int = 0
    last: bool = False

    @property
    def user(self):
        return (self.doc_id << 16) | (self.chunk << 8) | (self.field << 4) | self.slot

    @classmethod
    def from_user(cls, lane, data, user, last):
        return cls(lane, data, (user >> 16) & 0xFFFF, (user >> 8) & 0xFF, (user >> 4) & 0xF, user & 0xF, bool(last))


def bits(*offsets):
    value = 0
    for offset in offsets:
        value |= 1 << offset
    return value


@dataclass
class Config:
    slot_enable: int = (1 << TERM_SLOTS) - 1
    pair_enable: int = 0x7F
    gap_limit: int = 16

    def terms(self, term_slots=TERM_SLOTS):
        return bin(self.slot_enable & ((1 << term_slots) - 1)).count("1")


# RECORDS
@dataclass
class LaneRecord:
    doc_id: int
    field: int
    last: bool
    span: int = NONE16
    min_gap: int = NONE16
    pair_hits: int = 0
    merged: int = 0
    coverage: int = 0
    drops: int = 0
    order_errors: int = 0
    terms: int = 0

    def pack(self):
        value = self.doc_id
        for width, part in ((4, self.field), (1, int(self.last)), (16, self.span), (16, self.min_gap),
                            (10, self.pair_hits), (10, self.merged), (4, self.coverage), (8, self.drops),
                            (8, self.order_errors), (4, self.terms)):
            value = (value << width) | (part & ((1 << width) - 1))
        return value


@dataclass
class FeatureRecord:
    lane: int
    record: LaneRecord
    span_score: int
    gap_score: int

    def pack(self):
        r = self.record
        value = (self.lane << 16) | r.doc_id
        for width, part in ((4, r.field), (1, int(r.last)), (16, r.span), (16, r.min_gap), (10, r.pair_hits),
                            (10, r.merged), (4, r.coverage), (8, r.drops), (8, r.order_errors),
                            (16, self.span_score), (16, self.gap_score)):
            value = (value << width) | (part & ((1 << width) - 1))
        return value


# LANE: DECODER
@dataclass
class Document:
    doc_id: int
    positions: list
    drops: int = 0
    order_errors: int = 0


def decode(beats, term_slots=TERM_SLOTS):
    """One document's beats, ending with the one that carries last."""
    positions = [[] for _ in range(term_slots)]
    drops = 0
    order_errors = 0
    last_key = None
    for beat in beats:
        key = (beat.slot, beat.field, beat.chunk)
        if beat.slot >= term_slots or (last_key is not None and key <= last_key):
            order_errors += 1
            continue
        last_key = key
        for bit in range(BEAT_BITS):
            if (beat.data >> bit) & 1:
                if len(positions[beat.slot]) < SLOT_POSITIONS:
                    positions[beat.slot].append((beat.field << 16) | (beat.chunk * 256 + bit))
                else:
                    drops += 1
    return Document(beats[0].doc_id, positions, drops, order_errors)


# LANE: MERGE, WINDOW TRACKER AND FEATURE FORMATION
def merge(document, config, term_slots=TERM_SLOTS):
    enabled = [s for s in range(term_slots) if (config.slot_enable >> s) & 1]
    terms = len(enabled)
    drops = min(255, document.drops)
    order_errors = min(255, document.order_errors)

    # Ties go to the higher slot, so slot k+1 at p meets slot k's occurrences before p.
    stream = sorted(((p, s) for s in enabled for p in document.positions[s]), key=lambda item: (item[0], -item[1]))
    if not stream:
        return [LaneRecord(document.doc_id, 0, True, drops=drops, order_errors=order_errors, terms=terms)]

    records = []
    fields = sorted({p >> 16 for p, _ in stream})
    for field in fields:
        last_seen = {}
        span = NONE16
        min_gap = NONE16
        hits = 0
        merged = 0
        for p, s in stream:
            if p >> 16 != field:
                continue
            offset = p & 0xFFFF
            merged += 1
            if s >= 1 and (config.pair_enable >> (s - 1)) & 1 and (s - 1) in last_seen:
                gap = offset - last_seen[s - 1]
                assert gap > 0
                if gap <= config.gap_limit:
                    hits += 1
                    min_gap = min(min_gap, gap)
            last_seen[s] = offset
            if all(e in last_seen for e in enabled):
                span = min(span, offset - min(last_seen[e] for e in enabled))
        records.append(LaneRecord(document.doc_id, field, False, span, min_gap, hits, merged, len(last_seen),
                                  terms=terms))
    records[-1] = replace(records[-1], last=True, drops=drops, order_errors=order_errors)
    return records


# TOP: SCORE UNIT
def distances(record):
    if record.span == NONE16:
        span_distance = NONE16
    else:
        span_distance = max(0, record.span - max(0, record.terms - 1))
    gap_distance = NONE16 if record.min_gap == NONE16 else record.min_gap - 1
    return span_distance, gap_distance


def scored(lane, record, table):
    span_distance, gap_distance = distances(record)
    return FeatureRecord(lane, record, score.evaluate(table, span_distance), score.evaluate(table, gap_distance))


# TOP: REGISTERS
class Registers:
    def __init__(self, term_slots=TERM_SLOTS):
        self.term_slots = term_slots
        self.reset()

    def reset(self):
        self.shadow = Config((1 << self.term_slots) - 1, 0x7F, 16)
        self.active = replace(self.shadow)
        self.epoch = 0
        self.lane_drops = [0] * LANES
        self.lane_order_errors = [0] * LANES
        self.table = [[0, 0, 0] for _ in range(score.ENTRIES)]

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == 0x010:
            self.shadow.slot_enable = data & ((1 << self.term_slots) - 1)
        elif address == 0x014:
            self.shadow.pair_enable = data & 0x7F
        elif address == 0x018:
            self.shadow.gap_limit = data & 0xFFFF
        elif address == 0x01C:
            self.active = replace(self.shadow)
            self.epoch = data & 0xFF
        elif 0x100 <= address < 0x100 + 8 * LANES:
            lane, offset = divmod(address - 0x100, 8)
            (self.lane_drops if offset == 0 else self.lane_order_errors)[lane] = data
        elif 0x400 <= address < 0x400 + 16 * score.ENTRIES:
            entry, offset = divmod(address - 0x400, 16)
            if offset < 12:
                width = 0xFFFFFFFF if offset == 4 else 0xFFFF
                self.table[entry][offset // 4] = data & width

    def read(self, address):
        address &= 0xFFC
        fixed = {
            0x000: 0x50465801,
            0x004: (self.term_slots << 8) | LANES,
            0x010: self.shadow.slot_enable,
            0x014: self.shadow.pair_enable,
            0x018: self.shadow.gap_limit,
            0x020: self.epoch,
            0x024: self.active.slot_enable,
            0x028: self.active.pair_enable,
            0x02C: self.active.gap_limit,
        }
        if address in fixed:
            return fixed[address]
        if 0x100 <= address < 0x100 + 8 * LANES:
            lane, offset = divmod(address - 0x100, 8)
            return (self.lane_drops if offset == 0 else self.lane_order_errors)[lane]
        if 0x400 <= address < 0x400 + 16 * score.ENTRIES:
            entry, offset = divmod(address - 0x400, 16)
            return self.table[entry][offset // 4] if offset < 12 else 0
        return 0

    def load_table(self, entries):
        for k, (b, c1, c0) in enumerate(entries):
            self.write(0x400 + 16 * k, b)
            self.write(0x404 + 16 * k, c1)
            self.write(0x408 + 16 * k, c0)

    def count(self, lane, record):
        self.lane_drops[lane] = min(0xFFFFFFFF, self.lane_drops[lane] + record.drops)
        self.lane_order_errors[lane] = min(0xFFFFFFFF, self.lane_order_errors[lane] + record.order_errors)


# TOP: WHOLE BLOCK
class Pfx:
    """Record-level model: no cycles, each document merged with the active set at the time it closes."""

    def __init__(self, term_slots=TERM_SLOTS):
        self.term_slots = term_slots
        self.registers = Registers(term_slots)
        self.open = [[] for _ in range(LANES)]

    def reset_core(self):
        self.registers.reset()
        self.open = [[] for _ in range(LANES)]

    def stream(self, beats):
        records = [[] for _ in range(LANES)]
        for beat in beats:
            self.open[beat.lane].append(beat)
            if not beat.last:
                continue
            document = decode(self.open[beat.lane], self.term_slots)
            self.open[beat.lane] = []
            for record in merge(document, self.registers.active, self.term_slots):
                records[beat.lane].append(scored(beat.lane, record, self.registers.table))
                if record.last:
                    self.registers.count(beat.lane, record)
        return records


def run(beats, config=None, table=None, term_slots=TERM_SLOTS):
    """Feature records of every closed document, lane by lane (the order between lanes is free)."""
    block = Pfx(term_slots)
    block.registers.load_table(table if table is not None else score.table())
    if config is not None:
        block.registers.write(0x010, config.slot_enable)
        block.registers.write(0x014, config.pair_enable)
        block.registers.write(0x018, config.gap_limit)
        block.registers.write(0x01C, 1)
    return [record for lane in block.stream(beats) for record in lane]


# DIRECTED CASES
def slot_beats(lane, doc_id, slot, offsets, field=0, last_at_end=False):
    """Beats of one slot in ascending chunk order, one per chunk that holds an offset."""
    chunks = {}
    for offset in sorted(offsets):
        chunks.setdefault(offset // 256, []).append(offset % 256)
    beats = [Beat(lane, bits(*low), doc_id, chunk, field, slot) for chunk, low in sorted(chunks.items())]
    if last_at_end:
        beats[-1].last = True
    return beats


def cases():
    one_per_chunk = slot_beats(0, 0x0201, 0, [chunk * 256 + 5 for chunk in range(40)], last_at_end=True)
    eight_per_beat = [Beat(0, 0x0101_0101_0101_0101 << (16 * (chunk % 8)), 0x0202, chunk, 0, 0) for chunk in range(13)]
    up_to_96 = [replace(beat) for beat in eight_per_beat[:12]]
    up_to_96[-1].last = True
    past_96 = [replace(beat) for beat in eight_per_beat]
    past_96[-1].last = True

    invalid_slot = [Beat(1, bits(1, 2, 3), 0x0301, 0, 0, 0), Beat(1, bits(4), 0x0301, 0, 0, 9, last=True)]
    after_invalid = slot_beats(1, 0x0302, 0, [10]) + slot_beats(1, 0x0302, 1, [12], last_at_end=True)
    out_of_order = [Beat(1, bits(20), 0x0303, 0, 0, 1), Beat(1, bits(7), 0x0303, 0, 0, 0, last=True)]
    empty_last = [Beat(1, bits(30), 0x0304, 0, 0, 0), Beat(1, 0, 0x0304, 1, 0, 0, last=True)]

    two_share = slot_beats(2, 0x0901, 0, [100]) + slot_beats(2, 0x0901, 1, [100], last_at_end=True)
    three_share = (slot_beats(2, 0x0902, 0, [100]) + slot_beats(2, 0x0902, 1, [100])
                   + slot_beats(2, 0x0902, 2, [100], last_at_end=True))
    plain_span = slot_beats(2, 0x0903, 0, [10]) + slot_beats(2, 0x0903, 1, [14], last_at_end=True)

    bora = slot_beats(3, 0x0B0B, 0, [5, 6]) + slot_beats(3, 0x0B0B, 1, [5, 6], last_at_end=True)

    two = Config(0x03, 0x7F, 16)
    three = Config(0x07, 0x7F, 16)
    return [
        ("R2 one hit per chunk over 40 chunks", Config(), one_per_chunk,
         [dict(merged=40, drops=0, coverage=1, span=NONE16)]),
        ("R2 12 beats of 8 positions", Config(), up_to_96, [dict(merged=96, drops=0)]),
        ("R2 13 beats of 8 positions", Config(), past_96, [dict(merged=96, drops=8)]),
        ("R3 last beat names slot 9", Config(), invalid_slot, [dict(merged=3, order_errors=1, last=True)]),
        ("R3 clean document after it", two, after_invalid, [dict(merged=2, span=2, coverage=2, order_errors=0)]),
        ("R3 out-of-order key with last", Config(), out_of_order, [dict(merged=1, order_errors=1)]),
        ("R3 empty beat with last", Config(), empty_last, [dict(merged=1, order_errors=0, last=True)]),
        ("R9 two slots share a position", two, two_share, [dict(span=0, span_score=65535)]),
        ("R9 three slots share a position", three, three_share, [dict(span=0, span_score=65535)]),
        ("R9 span 4 with two terms", two, plain_span, [dict(span=4)]),
        ("bora bora, gap limit 1", Config(0x03, 0x01, 1), bora,
         [dict(pair_hits=1, min_gap=1, span=0, merged=4, coverage=2, gap_score=65535)]),
    ]


def describe(record):
    r = record.record
    return (f"lane {record.lane} doc {r.doc_id:04x} field {r.field} last {int(r.last)} span {r.span} "
            f"min_gap {r.min_gap} pair_hits {r.pair_hits} merged {r.merged} coverage {r.coverage} "
            f"drops {r.drops} order_errors {r.order_errors} terms {r.terms} "
            f"span_score {record.span_score} gap_score {record.gap_score}  {record.pack():032x}")


def selftest():
    table = score.table()
    failures = 0
    for name, config, beats, expected in cases():
        records = run(beats, config, table)
        print(name)
        for record in records:
            print("  " + describe(record))
        if len(records) != len(expected):
            print(f"  FAIL: {len(records)} records, expected {len(expected)}")
            failures += 1
            continue
        for record, want in zip(records, expected):
            flat = dict(vars(record.record), span_score=record.span_score, gap_score=record.gap_score)
            wrong = {key: (flat[key], value) for key, value in want.items() if flat[key] != value}
            if wrong:
                print(f"  FAIL: {wrong}")
                failures += 1
    print("selftest " + ("failed" if failures else "passed"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
