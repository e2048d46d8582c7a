#!/usr/bin/env python3
# ---------------------------------------------------------------
# make_cases.py  Writes the chip-level test cases
# ---------------------------------------------------------------
import argparse
import heapq
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import minivet_model as model  # noqa: E402

KH = model.half_height()
K = model.KERNEL_ROWS
CORE_NS = 10.0

# SPI timing of the testbench host at 20 MHz
SPI_WRITE_LANDS = 1975.0
SPI_READ_FROM = 375.0
SPI_READ_UNTIL = 1000.0
SPI_STEP = 2600.0
SPI_CLOCK_NS = 50.0

# Margins that keep an outcome independent of exact cycle timing
RECORD_LATENCY_BOUND = 100 * CORE_NS
SPI_RESET_RECOVERY = 10.0
RECORD_SERVICE = 20 * CORE_NS
FRAME_FLUSH = 3000.0
START_MARKER = 300.0
QUEUE_LIMIT = 12


class CaseError(Exception):
    pass


# ---------------------------------------------------------------
# Scene helpers
# ---------------------------------------------------------------
def flat(width, height, level):
    return np.full((height, width), level, dtype=np.int64)


def noisy(width, height, level, spread, seed):
    rng = np.random.default_rng(seed)
    return level + rng.integers(-spread, spread + 1, size=(height, width))


def draw_streak(frame, row, column, slope, rows, amplitude, length=3):
    """A streak centred at (row, column), `slope` columns per row."""
    height, width = frame.shape
    for step in range(-(rows // 2), rows - rows // 2):
        y = row + step
        centre = column + slope * step
        for dx in range(length):
            x = int(round(centre)) - length // 2 + dx
            if 0 <= y < height and 0 <= x < width:
                frame[y, x] = min(4095, frame[y, x] + amplitude)


def slew_set(slope, half_width=1, lanes=None):
    """Offset pairs that follow a streak of `slope` columns per row."""
    start, end = [], []
    for lane in range(K):
        centre = 8 + int(round(slope * (lane - KH)))
        first = max(0, centre - half_width)
        last = min(16, centre + half_width)
        if lanes is not None and lane not in lanes:
            first, last = 16, 0
        start.append(first)
        end.append(last)
    return start, end


def matched_threshold(start, end, level, scale, fraction):
    """A fraction of the response of a streak of net level `level` that fills every lane."""
    pixels = sum(last - first + 1 for first, last in zip(start, end) if first <= last)
    return min(4095, int(fraction * pixels * level) >> scale)


def identity_set():
    """One lane at the centre row, so resp = clamp(d)."""
    start, end = [16] * K, [0] * K
    start[KH] = end[KH] = 8
    return start, end


# ---------------------------------------------------------------
# Case builder
# ---------------------------------------------------------------
class Case:
    def __init__(self, name, rules, pixel_period_ps=11111):
        self.name = name
        self.rules = rules
        self.pixel_period_ps = pixel_period_ps
        self.pixel_ns = pixel_period_ps / 1000.0
        self.operations = []
        self.spi_free = 0.0
        self.subset = False
        self.queue_drops = False
        self.end_time = 0.0
        self.crafted = []

    # Commands, in the order they are given
    def spi_time(self, at):
        time = max(self.spi_free, at if at is not None else 0.0)
        self.spi_free = time + SPI_STEP
        return time

    def write(self, address, data, at=None):
        time = self.spi_time(at)
        self.operations.append((time, "write", address, data))
        return time

    def cut(self, address, data, clocks, at=None):
        time = self.spi_time(at)
        self.operations.append((time, "cut", address, data, clocks))
        return time

    def read(self, address, mask=0xFFFFFFFF, at=None, nonzero=False):
        time = self.spi_time(at)
        self.operations.append((time, "read", address, mask, nonzero))
        return time

    def write_set(self, threshold, scale, start, end, at=None, commit=True):
        time = self.write(model.ADDR_THRESHOLD, threshold, at)
        self.write(model.ADDR_SCALE, scale)
        for lane in range(K):
            self.write(model.ADDR_OFFSET + lane, model.offset_word(start[lane], end[lane]))
        if commit:
            self.write(model.ADDR_CONTROL, model.CONTROL_ENABLE | model.CONTROL_COMMIT)
        return time

    def frame(self, pixels, blanking, at=None, expect_foreground=None):
        pixels = np.asarray(pixels, dtype=np.int64)
        if pixels.min() < 0 or pixels.max() > 4095:
            raise CaseError(f"{self.name}: pixel outside 12 bits")
        time = at if at is not None else self.spi_free
        self.operations.append((time, "frame", pixels, blanking, expect_foreground))
        return time + self.frame_length(pixels, blanking)

    def expect_queue_drops(self):
        """Closures in a frame may find the closed-label queue full. Which
        regions are dropped then depends on record timing, so records may be
        missing and the drop count is only known to be nonzero."""
        self.queue_drops = True
        self.subset = True

    def reset(self, at, duration):
        self.operations.append((at, "rst", duration))

    def frame_length(self, pixels, blanking):
        height, width = pixels.shape
        cycles = 1 + 8 + height * width + (height - 1) * blanking + 8
        return cycles * self.pixel_ns

    def pixel_time(self, start, width, blanking, row, column):
        return start + (1 + 8 + row * (width + blanking) + column) * self.pixel_ns

    # ---------------------------------------------------------------
    # Simulation of the run in time order
    # ---------------------------------------------------------------
    def simulate(self):
        regs = model.Registers()
        events = []
        sequence = 0

        def push(time, kind, *payload):
            nonlocal sequence
            heapq.heappush(events, (time, sequence, kind, payload))
            sequence += 1

        for operation in self.operations:
            time, kind = operation[0], operation[1]
            if kind == "write":
                push(time + SPI_WRITE_LANDS, "write", time, *operation[2:])
            elif kind == "cut":
                address, data, clocks = operation[2:]
                if clocks >= 40:
                    push(time + SPI_WRITE_LANDS, "write", time, address, data)
            elif kind == "read":
                push(time + SPI_READ_FROM, "read", time, *operation[2:])
            elif kind == "frame":
                push(time + START_MARKER, "frame", time, *operation[2:])
            elif kind == "rst":
                push(time, "rst", time, operation[2])

        self.stim_reads = {}
        self.records = []
        frame_index = 0
        unsettled = []          # (from, until, status mask, addresses)
        resets = []             # (from, until, kind)
        live_frames = []
        port_free = 0.0
        unknown_status = 0

        def settled(address, mask, time):
            for first, last, bits, addresses in unsettled:
                if not first <= time <= last:
                    continue
                if address in addresses:
                    return False
                if address == model.ADDR_STATUS and bits & mask:
                    return False
            return True

        def cut_frames(time):
            nonlocal port_free
            for live in list(live_frames):
                if live["start"] <= time <= live["done"]:
                    kept = [r for r in live["records"] if r.finish < time - 200.0]
                    late = [r for r in live["records"] if r.ref_time < time and r.finish >= time - 200.0]
                    if late:
                        raise CaseError(f"{self.name}: record in flight across a reset at {time:.0f} ns")
                    for record in live["records"]:
                        if record not in kept:
                            self.records.remove(record)
                    regs.record_count -= len(live["records"]) - len(kept)
                    if live["drops"]:
                        raise CaseError(f"{self.name}: drops in a frame cut by a reset")
                    live_frames.remove(live)

        while events:
            time, _, kind, payload = heapq.heappop(events)
            in_reset = any(first <= time <= last for first, last, _ in resets)

            if kind == "write":
                issued, address, data = payload
                if any(kind_reset == "rst" and issued < last and first <= time
                       for first, last, kind_reset in resets):
                    continue
                if address == model.ADDR_STATUS:
                    if not settled(address, data, time):
                        raise CaseError(f"{self.name}: STATUS cleared while a frame may set it")
                    unknown_status &= ~data
                for live in live_frames:
                    if address == model.ADDR_CONTROL and abs(time - live["marker"]) < 600.0:
                        raise CaseError(f"{self.name}: CONTROL write lands at a frame start")
                if regs.write(address, data):
                    # Soft reset: the pipeline restarts, the registers stay.
                    if any(live["start"] <= time <= live["done"] for live in live_frames):
                        unknown_status |= model.STATUS_FRAME_DONE
                    cut_frames(time)
                    resets.append((time, time + 700.0, "soft"))

            elif kind == "read":
                issued, address, mask, nonzero = payload
                sample_until = issued + SPI_READ_UNTIL
                for probe in (time, sample_until):
                    if not settled(address, mask, probe):
                        raise CaseError(f"{self.name}: read of {address:#04x} at {issued:.0f} ns is not settled")
                if any(kind_reset == "rst" and first <= sample_until and issued <= last
                       for first, last, kind_reset in resets):
                    raise CaseError(f"{self.name}: read overlaps a reset")
                if address == model.ADDR_STATUS and mask & unknown_status:
                    raise CaseError(f"{self.name}: STATUS bits {mask & unknown_status:#x} are not known")
                if (address == model.ADDR_OVERFLOW_COUNT and self.pixel_period_ps < 10000
                        and not nonzero):
                    raise CaseError(f"{self.name}: the overflow count is only known to be nonzero")
                dropped = (address in (model.ADDR_DROP_COUNT, model.ADDR_RECORD_COUNT)
                           or (address == model.ADDR_STATUS and mask & model.STATUS_DROP))
                if self.queue_drops and dropped and not nonzero:
                    raise CaseError(f"{self.name}: with drops at a full queue, {address:#04x} is only known to be nonzero")
                value = regs.read(address)
                self.stim_reads[issued] = (address, value & mask, mask, nonzero)
                if nonzero and not value & mask:
                    raise CaseError(f"{self.name}: nonzero read of {address:#04x} would fail")

            elif kind == "rst":
                issued, duration = payload
                resets.append((issued, issued + duration, "rst"))
                cut_frames(issued)
                regs.reset()
                unknown_status = 0
                unsettled[:] = [entry for entry in unsettled if entry[1] < issued]

            elif kind == "frame":
                issued, pixels, blanking, expect_foreground = payload
                for first, last, reset_kind in resets:
                    if first - 100.0 <= issued <= last + 100.0 and reset_kind == "soft":
                        raise CaseError(f"{self.name}: frame start during a soft reset")
                if in_reset:
                    continue
                active = regs.frame_start()
                height, width = pixels.shape
                finish_pixels = issued + self.frame_length(pixels, blanking)
                unsettled.append((issued - 200.0, issued + 1000.0, 0,
                                  (model.ADDR_FRAME_COUNT, model.ADDR_CONTROL)
                                  + tuple(range(model.ADDR_ACTIVE_THRESHOLD, model.ADDR_ACTIVE_OFFSET + K))))
                if active is None:
                    continue
                self.check_foreground(pixels, active, expect_foreground)
                records, drops = self.frame_records(pixels, active, frame_index)
                frame_records = []
                for record in records:
                    record.ref_time = self.pixel_time(issued, width, blanking,
                                                      record.ref_row, record.ref_col)
                    # A region in the last searched row closes only after the
                    # frame end, so its latency is held to a bound of its own.
                    last_row_region = record.close_row > model.last_searched_row(
                        height, model.alignment(active.start, active.end)[0])
                    bound = RECORD_LATENCY_BOUND
                    if last_row_region:
                        bound += width * CORE_NS
                    ready = record.ref_time + bound
                    previous_finish = port_free
                    start = max(ready, port_free)
                    record.finish = start + RECORD_SERVICE
                    record.frame_end = last_row_region
                    port_free = record.finish
                    record.iso = int(previous_finish <= record.ref_time)
                    if record.iso and last_row_region:
                        record.iso = 2
                    frame_records.append(record)
                    self.records.append(record)
                done = max([finish_pixels + FRAME_FLUSH] + [r.finish + 200.0 for r in frame_records])
                live = {"start": issued, "marker": issued + START_MARKER, "done": done,
                        "records": frame_records, "drops": drops}
                live_frames.append(live)
                regs.record_sent(len(frame_records))
                regs.region_drop(drops)
                regs.frame_done()
                unsettled.append((issued, done, model.STATUS_FRAME_DONE | model.STATUS_DROP,
                                  (model.ADDR_RECORD_COUNT, model.ADDR_DROP_COUNT)))
                if self.pixel_period_ps < 10000:
                    unsettled.append((issued, done, model.STATUS_FIFO_OVERFLOW,
                                      (model.ADDR_OVERFLOW_COUNT,)))
                    regs.pixels_lost(1)
                if self.queue_drops:
                    regs.region_drop(1)
                push(done, "retire", live)
                self.end_time = max(self.end_time, done)
                frame_index += 1

            elif kind == "retire":
                if payload[0] in live_frames:
                    live_frames.remove(payload[0])

        self.check_queue()
        self.end_time = max(self.end_time, self.spi_free) + 5000.0

    def frame_records(self, pixels, active, frame_index):
        """Records of a frame; the outcome must not depend on when labels are freed."""
        height, width = pixels.shape
        outcomes = []
        for delay in (0, 2 * (width + 64)):
            records, drops, _ = model.process_frame(pixels, active, frame_index, delay)
            outcomes.append(([r.value for r in records], drops))
        if outcomes[0] != outcomes[1]:
            raise CaseError(f"{self.name}: records depend on the label free timing")
        records, drops, _ = model.process_frame(pixels, active, frame_index, 0)
        if any(r.peak_mixed for r in records):
            raise CaseError(f"{self.name}: a region saturates its peak sum in both directions")
        return records, drops

    def check_foreground(self, pixels, active, expect_foreground):
        if expect_foreground is None:
            return
        resp = model.responses(pixels, active.start, active.end, active.scale)
        fg = model.foreground(resp, active.threshold)
        if not np.array_equal(fg, expect_foreground):
            wrong = np.argwhere(fg != expect_foreground)[:5].tolist()
            raise CaseError(f"{self.name}: foreground differs from the drawing at {wrong}")

    def check_queue(self):
        """Regions closed during a frame must never fill the closed-label
        queue. At the frame end the labeler waits for room instead."""
        if self.subset:
            return
        starts = []
        finish = 0.0
        for record in self.records:
            waiting = 1 + sum(1 for begin in starts if begin > record.ref_time)
            if waiting > QUEUE_LIMIT and not record.frame_end:
                raise CaseError(f"{self.name}: {waiting} records wait at {record.ref_time:.0f} ns")
            begin = max(record.ref_time, finish)
            finish = begin + RECORD_SERVICE
            starts.append(begin)

    # ---------------------------------------------------------------
    # Files
    # ---------------------------------------------------------------
    def write_files(self, root):
        self.simulate()
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = f"# Written by model/make_cases.py, do not edit ({self.name})"
        lines = [header]
        for rule in self.rules:
            lines.append(f"# Covers: {rule}")
        if self.pixel_period_ps != 11111:
            lines.append(f"pixclk {self.pixel_period_ps}")

        for operation in sorted(self.operations, key=lambda item: item[0]):
            time, kind = int(round(operation[0])), operation[1]
            if kind == "write":
                lines.append(f"spiw {time} {operation[2]:02X} {operation[3]:08X}")
            elif kind == "cut":
                lines.append(f"spicut {time} {operation[2]:02X} {operation[3]:08X} {operation[4]}")
            elif kind == "read":
                address, value, mask, nonzero = self.stim_reads[operation[0]]
                if nonzero:
                    lines.append(f"spinz {time} {address:02X} {mask:08X}")
                else:
                    lines.append(f"spir {time} {address:02X} {value:08X} {mask:08X}")
            elif kind == "rst":
                lines.append(f"rst {time} {operation[2]}")
            elif kind == "frame":
                pixels, blanking = operation[2], operation[3]
                height, width = pixels.shape
                lines.append(f"frame {time} {width} {height} {blanking}")
                for row in pixels:
                    lines.append("row " + " ".join(f"{value:03X}" for value in row))
        lines.append(f"end {int(self.end_time)}")
        (folder / "stim.txt").write_text("\n".join(lines) + "\n")

        expect = [header]
        if self.subset:
            expect.append("mode subset")
        for record in self.records:
            expect.append(f"rec {record.frame} {record.value:016X} {record.ref_row} "
                          f"{record.ref_col} {record.iso}")
        (folder / "expect.txt").write_text("\n".join(expect) + "\n")
        return len(self.records), sum(r.iso for r in self.records)


# ---------------------------------------------------------------
# Cases
# ---------------------------------------------------------------
def mask_of(pixels, level):
    return pixels > level


def case_workload():
    case = Case("workload", [
        "requirement 7: a 2048-wide strip of 16 rows at 90 MHz with HB = 8, no overflow",
        "requirement 5: record latency on the isolated records of the strip",
    ])
    width, height = 2048, 16
    start, end = slew_set(1.0)
    case.write_set(1100, 4, start, end, at=1000.0)
    pixels = noisy(width, height, 200, 6, seed=5)
    amplitudes = [1200, 1400, 1700, 2000, 2400, 1300, 1800, 2200, 1500, 1600, 1900, 2100]
    for index, amplitude in enumerate(amplitudes):
        draw_streak(pixels, 6, 90 + 165 * index, 1.0, 5, amplitude)
    finish = case.frame(pixels, 8, at=40000.0)
    case.read(model.ADDR_OVERFLOW_COUNT, at=finish + 20000.0)
    case.read(model.ADDR_RECORD_COUNT)
    case.read(model.ADDR_FRAME_COUNT)
    return case


def case_latency():
    case = Case("latency", [
        "records at the right edge, long line blanking",
        "last searched row: regions up to the right edge, alone and three open at once",
        "alignment to the lowest lane that is on: bottom lanes off, end offsets 0 and 16",
        "several committed offset sets over several frames",
    ])
    width, height, blanking = 128, 24, 400
    right_edge = width - 9
    sets = [
        (1.0, slew_set(1.0), (14, 70, right_edge)),
        (2.0, slew_set(2.0, lanes=range(0, 6)), (right_edge,)),
        (2.0, slew_set(2.0, half_width=0), (14, right_edge)),
        (-2.0, slew_set(-2.0, half_width=0), (70,)),
    ]
    time = 1000.0
    for index, (slope, (start, end), last_row_columns) in enumerate(sets):
        case.write_set(matched_threshold(start, end, 1100, 4, 0.55), 4, start, end, at=time)
        pixels = noisy(width, height, 150, 4, seed=20 + index)
        rows = 9 if slope != 2.0 or index != 1 else 6
        last_row = model.last_searched_row(height, model.alignment(start, end)[0])
        draw_streak(pixels, 7, 50, slope, rows, 1500)
        draw_streak(pixels, 10, width - 14, slope, rows, 1800)
        for column in last_row_columns:
            draw_streak(pixels, last_row, column, slope, rows, 1200)
        finish = case.frame(pixels, blanking, at=case.spi_free + 3000.0)
        time = finish + 15000.0
    case.read(model.ADDR_RECORD_COUNT, at=time)
    return case


def case_merges():
    case = Case("merges", [
        "8-connected regions: U shape, dense merges, merge and closure in one column",
        "several closures on one row leave in closure order",
        "six regions closing four columns apart wait in the closed-label queue",
        "labels freed after closure and after a merge links them away (over 254 regions)",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    bright = 1200

    # Shapes in one frame
    width, height = 256, 40
    pixels = flat(width, height, 100)
    pixels[6:15, 20] = bright
    pixels[6:15, 26] = bright
    pixels[14, 20:27] = bright
    pixels[10, 10] = pixels[10, 12] = pixels[11, 11] = bright
    for column in (60, 85, 110, 135, 160, 185):
        pixels[6:8, column:column + 2] = bright
    for column in range(40, 64, 4):
        pixels[30:32, column:column + 2] = bright
    pixels[18, 100:141:2] = bright
    pixels[19, 101:140:2] = bright
    for column, gap in ((60, 3), (90, 4), (120, 3)):
        pixels[24, column - gap] = bright
        pixels[24, column - 1] = bright
        pixels[24, column + 1] = bright
        pixels[25, column] = bright
    pixels[24, 150] = pixels[24, 154] = bright
    pixels[25, 151:154] = bright
    pixels[24, 147] = bright
    finish = case.frame(pixels, 40, at=40000.0, expect_foreground=mask_of(pixels, 100))

    # Linked labels, 300 in one frame
    width, height = 256, 48
    pixels = flat(width, height, 100)
    for pair, row in enumerate(range(KH + 1, height - KH - 4, 2)):
        for column in range(10 + 8 * (pair % 2), width - 12, 16):
            pixels[row, column] = pixels[row, column + 2] = bright
            pixels[row + 1, column + 1] = bright
    finish = case.frame(pixels, 40, at=finish + 5000.0, expect_foreground=mask_of(pixels, 100))

    # Diagonal staircases in both directions
    width, height = 256, 40
    pixels = flat(width, height, 100)
    for index in range(6):
        origin = 20 + 40 * index
        step = 3 if index % 2 else -3
        for row in range(KH + 2, KH + 12):
            column = origin + step * (row - KH - 2) + (60 if step < 0 else 0)
            if 8 <= column and column + 2 <= width - 9:
                pixels[row, column:column + 3] = bright
    finish = case.frame(pixels, 40, at=finish + 5000.0, expect_foreground=mask_of(pixels, 100))
    case.read(model.ADDR_DROP_COUNT, at=finish + 20000.0)
    case.read(model.ADDR_STATUS, mask=model.STATUS_DROP)
    case.read(model.ADDR_RECORD_COUNT)
    return case


def case_extended():
    case = Case("extended", [
        "saturation: region over 1,023 pixels sets count 1023, flux limit and overflow",
        "peak sum: 20 peaks give blend, 40 peaks saturate at 31 with overflow",
        "sheared plateaus at 4095 count one peak each (blend = 0)",
    ])
    start, end = identity_set()
    case.write_set(100, 0, start, end, at=1000.0)

    width, height = 224, 48
    pixels = flat(width, height, 0)
    pixels[6:42, 10:42] = 4095
    for row in range(5, 44):
        pixels[row, 110] = 2000 if (row - 5) % 2 == 0 else 1000
    for row in range(4, 44):
        pixels[row, 160:163] = 1000
        pixels[row, 160 if row % 2 == 0 else 162] = 2000
    finish = case.frame(pixels, 20, at=40000.0, expect_foreground=pixels > 0)

    width, height = 64, 16
    pixels = flat(width, height, 0)
    pixels[7, 20:25] = 4095
    pixels[8, 17:22] = 4095
    pixels[10, 35:40] = 4095
    pixels[11, 38:43] = 4095
    case.frame(pixels, 20, at=finish + 5000.0, expect_foreground=pixels > 0)
    return case


def case_exhaustion():
    case = Case("exhaustion", [
        "a label linked away in the last searched row is free at the next frame's first row",
        "label exhaustion: 264 regions open at once, the first 254 get labels",
        "DROP_COUNT counts the 10 dropped regions, STATUS.drop is set",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)

    # A U whose arms are joined in the last searched row
    pixels = flat(64, 16, 100)
    pixels[12:15, 30] = 1200
    pixels[12:15, 36] = 1200
    pixels[15, 30:37] = 1200
    finish = case.frame(pixels, 20, at=40000.0, expect_foreground=mask_of(pixels, 100))

    lines = 264
    width, height = 8 + 2 * lines + 9, 24
    pixels = flat(width, height, 100)
    for line in range(lines):
        pixels[KH:KH + 2 + line % 10, 8 + 2 * line] = 1200
    finish = case.frame(pixels, 20, at=finish + 5000.0, expect_foreground=mask_of(pixels, 100))
    case.read(model.ADDR_DROP_COUNT, at=finish + 80000.0)
    case.read(model.ADDR_STATUS, mask=model.STATUS_DROP)
    case.write(model.ADDR_STATUS, model.STATUS_DROP)
    case.read(model.ADDR_STATUS, mask=model.STATUS_DROP)
    case.read(model.ADDR_DROP_COUNT)
    return case


def offsets_scene(width, height, seed):
    pixels = noisy(width, height, 150, 4, seed)
    for index, column in enumerate((25, 60, 95)):
        draw_streak(pixels, 7 + 4 * index, column, 1.0, 9, 600 + 500 * index)
        draw_streak(pixels, 9 + 3 * index, column + 15, -1.0, 9, 800 + 400 * index)
    return pixels


def case_offsets():
    case = Case("offsets", [
        "shadow, pending and active sets: commit copies at the next frame start only",
        "offset writes across a frame start with and without commit",
        "an offset of 17 is refused, STATUS.offset_refused is set, the register keeps its value",
        "a threshold write mid-frame has no effect until a commit and the next frame",
        "shadow writes after a commit do not change the pending set (ACTIVE_* read back)",
    ])
    width, height, blanking = 128, 20, 60
    plus = slew_set(1.0)
    minus = slew_set(-1.0)
    case.write_set(400, 3, *plus, at=1000.0)

    # Frame 0 and 1 use the plus set; the minus set straddles frame 1's start.
    finish = case.frame(offsets_scene(width, height, 31), blanking, at=40000.0)
    case.read(model.ADDR_ACTIVE_OFFSET + 0, at=finish - 20000.0)
    case.read(model.ADDR_ACTIVE_THRESHOLD)
    frame_one = finish + 12000.0
    time = frame_one - 5 * SPI_STEP - 1000.0
    for lane in range(5):
        case.write(model.ADDR_OFFSET + lane, model.offset_word(minus[0][lane], minus[1][lane]), at=time)
    finish = case.frame(offsets_scene(width, height, 32), blanking, at=frame_one)
    for lane in range(5, K):
        case.write(model.ADDR_OFFSET + lane, model.offset_word(minus[0][lane], minus[1][lane]),
                   at=frame_one + 1500.0)

    # Refused offset
    case.write(model.ADDR_OFFSET + 3, model.offset_word(17, 12))
    case.read(model.ADDR_OFFSET + 3)
    case.read(model.ADDR_STATUS, mask=model.STATUS_OFFSET_REFUSED)
    case.write(model.ADDR_STATUS, model.STATUS_OFFSET_REFUSED)
    case.read(model.ADDR_STATUS, mask=model.STATUS_OFFSET_REFUSED)
    case.write(model.ADDR_OFFSET + 4, model.offset_word(5, 17))
    case.read(model.ADDR_OFFSET + 4)
    case.write(model.ADDR_STATUS, model.STATUS_OFFSET_REFUSED)

    # Commit during frame 1: frame 2 uses the minus set.
    case.write(model.ADDR_CONTROL, model.CONTROL_ENABLE | model.CONTROL_COMMIT,
               at=finish - 15000.0)
    case.read(model.ADDR_CONTROL, mask=model.CONTROL_COMMIT)
    finish = case.frame(offsets_scene(width, height, 33), blanking, at=finish + 5000.0)
    case.read(model.ADDR_ACTIVE_OFFSET + 8, at=finish - 30000.0)
    case.read(model.ADDR_CONTROL, mask=model.CONTROL_COMMIT)

    # Threshold written during frame 2 without a commit: frame 3 keeps 400.
    case.write(model.ADDR_THRESHOLD, 0x500, at=finish - 20000.0)
    finish = case.frame(offsets_scene(width, height, 34), blanking, at=finish + 5000.0)
    case.read(model.ADDR_ACTIVE_THRESHOLD, at=finish - 30000.0)

    # Commit, then new shadow writes before frame 4: frame 4 uses the committed set.
    case.write(model.ADDR_CONTROL, model.CONTROL_ENABLE | model.CONTROL_COMMIT, at=finish + 2000.0)
    case.write(model.ADDR_THRESHOLD, 0x150)
    for lane in range(K):
        case.write(model.ADDR_OFFSET + lane, model.offset_word(plus[0][lane], plus[1][lane]))
    finish = case.frame(offsets_scene(width, height, 35), blanking, at=case.spi_free + 2000.0)
    case.read(model.ADDR_ACTIVE_THRESHOLD, at=finish - 30000.0)
    case.read(model.ADDR_ACTIVE_OFFSET + 2)
    case.read(model.ADDR_OFFSET + 2)
    case.read(model.ADDR_THRESHOLD)
    case.read(model.ADDR_FRAME_COUNT, at=finish + 10000.0)
    return case


def resets_scene(width, height, seed, early_only):
    pixels = noisy(width, height, 150, 4, seed)
    draw_streak(pixels, 7, 30, 1.0, 9, 1500)
    if not early_only:
        draw_streak(pixels, 12, 65, 1.0, 9, 1300)
    return pixels


def on_core_phase(time, offset):
    return math.ceil((time - offset) / CORE_NS) * CORE_NS + offset


def case_resets():
    case = Case("resets", [
        "rst_n in mid-frame: registers and counters reset, the frame is cut",
        "soft reset in mid-frame: registers and counters kept, the frame is cut",
        "an SPI transfer and a frame starting right after a reset ends",
        "spi_cs_n raised mid-transfer and rst_n pulsed mid-transfer: no effect",
        "the last 40 clocks of a transfer cut by rst_n are not taken up as a command",
        "a write whose spi_cs_n rises right after the 40th clock lands",
    ])
    width, height, blanking = 96, 24, 100
    start, end = slew_set(1.0)
    scale = 4
    threshold = matched_threshold(start, end, 1200, scale, 0.6)
    case.write_set(threshold, scale, start, end, at=1000.0)
    line = (width + blanking) * case.pixel_ns

    # Normal frame, then a chip reset in the late rows of the next
    finish = case.frame(resets_scene(width, height, 41, False), blanking, at=40000.0)
    frame_start = finish + 5000.0
    finish = case.frame(resets_scene(width, height, 42, True), blanking, at=frame_start)
    reset_at = frame_start + 20 * line
    case.reset(reset_at, 200)
    case.spi_free = 0.0
    case.write_set(threshold, scale, start, end, at=reset_at + 200 + SPI_RESET_RECOVERY)
    case.read(model.ADDR_FRAME_COUNT)
    case.read(model.ADDR_RECORD_COUNT)

    # Frame after the chip reset, then a soft reset in the late rows of the next
    finish = case.frame(resets_scene(width, height, 43, False), blanking, at=max(finish, case.spi_free) + 5000.0)
    frame_start = finish + 5000.0
    finish = case.frame(resets_scene(width, height, 44, True), blanking, at=frame_start)
    case.write(model.ADDR_CONTROL, model.CONTROL_ENABLE | model.CONTROL_SOFT_RESET,
               at=frame_start + 20 * line - SPI_WRITE_LANDS)

    # Soft reset between frames, frame right after it
    landed = case.write(model.ADDR_CONTROL, model.CONTROL_ENABLE | model.CONTROL_SOFT_RESET,
                        at=finish + 5000.0) + SPI_WRITE_LANDS
    finish = case.frame(resets_scene(width, height, 45, False), blanking, at=landed + 900.0)
    case.read(model.ADDR_FRAME_COUNT, at=finish + 10000.0)
    case.read(model.ADDR_RECORD_COUNT)
    case.read(model.ADDR_ACTIVE_THRESHOLD)

    # Cut transfer, then a transfer right after it
    time = case.cut(model.ADDR_THRESHOLD, 0x123, 20, at=case.spi_free)
    case.spi_free = time + 20 * 50.0 + 50.0
    case.write(model.ADDR_SCALE, 0x5)
    case.read(model.ADDR_THRESHOLD)
    case.read(model.ADDR_SCALE)

    # Chip reset in the middle of a write
    time = case.write(model.ADDR_THRESHOLD, 0x234)
    case.reset(time + 800.0, 100)
    case.read(model.ADDR_THRESHOLD, at=time + SPI_STEP)

    # Chip reset between clocks 8 and 9 of a 48-clock transfer. Its last 40
    # clocks form a write of 0x700 to THRESHOLD, which must not be taken up.
    time = case.cut(model.ADDR_SCALE, (model.ADDR_THRESHOLD << 24) | (0x700 >> 8), 48)
    case.reset(time + 8 * SPI_CLOCK_NS - 10.0, 20)
    case.read(model.ADDR_THRESHOLD, at=time + SPI_STEP)

    # Chip reset with a frame right after it (discarded: enable is 0 after reset)
    reset_at = case.spi_free + 2000.0
    case.reset(reset_at, 300)
    finish = case.frame(resets_scene(width, height, 46, False), blanking, at=reset_at + 300)
    case.read(model.ADDR_FRAME_COUNT, at=finish + 2000.0)

    # Writes with spi_cs_n raised right after the last clock. They start 5 ns
    # apart on the core clock grid, so that in one of them the core takes
    # the command more than 25 ns after the last edge, where a command
    # cleared by spi_cs_n would already be lost.
    case.cut(model.ADDR_THRESHOLD, threshold, 40, at=on_core_phase(case.spi_free, 0.0))
    case.cut(model.ADDR_SCALE, scale, 40, at=on_core_phase(case.spi_free, 5.0))
    for lane in range(K):
        case.write(model.ADDR_OFFSET + lane, model.offset_word(start[lane], end[lane]))
    case.write(model.ADDR_CONTROL, model.CONTROL_ENABLE | model.CONTROL_COMMIT)
    case.read(model.ADDR_THRESHOLD)
    case.read(model.ADDR_SCALE)
    finish = case.frame(resets_scene(width, height, 47, False), blanking, at=case.spi_free + 2000.0)
    case.read(model.ADDR_FRAME_COUNT, at=finish + 10000.0)
    case.read(model.ADDR_RECORD_COUNT)
    return case


def case_overflow():
    case = Case("overflow", [
        "pix_clk at 6 ns, faster than the core: pixels lost at the full FIFO are counted",
        "OVERFLOW_COUNT nonzero, STATUS.fifo_overflow set and cleared by W1C",
        "flat frames give no record even with lost pixels",
    ], pixel_period_ps=6000)
    start, end = identity_set()
    case.write_set(1, 0, start, end, at=1000.0)
    width, height = 256, 16
    finish = case.frame(flat(width, height, 0x100), 8, at=40000.0)
    finish = case.frame(flat(width, height, 0x300), 8, at=finish + 5000.0)
    case.read(model.ADDR_OVERFLOW_COUNT, mask=0xFFFF, at=finish + 10000.0, nonzero=True)
    case.read(model.ADDR_STATUS, mask=model.STATUS_FIFO_OVERFLOW, nonzero=True)
    case.write(model.ADDR_STATUS, model.STATUS_FIFO_OVERFLOW)
    case.read(model.ADDR_STATUS, mask=model.STATUS_FIFO_OVERFLOW)
    case.read(model.ADDR_FRAME_COUNT)
    case.read(model.ADDR_RECORD_COUNT)
    return case


def case_irq():
    case = Case("irq", [
        "STATUS.frame_done after the last record, and after a frame without records",
        "frame_irq = OR(STATUS & IRQ_MASK): mask on and off, W1C",
        "ID register",
    ])
    width, height, blanking = 96, 24, 60
    start, end = slew_set(1.0)
    case.read(model.ADDR_ID, at=1000.0)
    case.read(model.ADDR_IRQ_MASK)
    case.write_set(matched_threshold(start, end, 1200, 4, 0.6), 4, start, end)
    finish = case.frame(resets_scene(width, height, 51, False), blanking, at=case.spi_free + 5000.0)
    case.read(model.ADDR_STATUS, at=finish + 10000.0)
    case.write(model.ADDR_STATUS, model.STATUS_FRAME_DONE)
    case.read(model.ADDR_STATUS)
    case.write(model.ADDR_IRQ_MASK, 0)
    finish = case.frame(noisy(width, height, 150, 4, 52), blanking, at=case.spi_free + 3000.0)
    case.read(model.ADDR_STATUS, at=finish + 10000.0)
    case.read(model.ADDR_IRQ_MASK)
    case.write(model.ADDR_STATUS, 0xF)
    case.write(model.ADDR_IRQ_MASK, 0xF)
    case.read(model.ADDR_STATUS)
    finish = case.frame(resets_scene(width, height, 53, False), blanking, at=case.spi_free + 3000.0)
    case.read(model.ADDR_STATUS, at=finish + 10000.0)
    case.read(model.ADDR_IRQ_MASK)
    case.read(model.ADDR_RECORD_COUNT)
    return case


CASES = [case_workload, case_latency, case_merges, case_extended, case_exhaustion,
         case_offsets, case_resets, case_overflow, case_irq]


def main():
    parser = argparse.ArgumentParser(description="Write tests/cases from the reference model.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--only", nargs="*", help="case names")
    args = parser.parse_args()
    root = Path(args.out)
    failures = 0

    # Cases for the scan and test modes and the corners that mutants found
    import more_cases  # noqa: E402
    for builder in CASES + more_cases.CASES:
        case = builder()
        if args.only and case.name not in args.only:
            continue
        try:
            records, isolated = case.write_files(root)
        except CaseError as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        print(f"{case.name:12s} {records:4d} records, {isolated:3d} isolated, "
              f"ends at {case.end_time / 1000.0:8.1f} us")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
