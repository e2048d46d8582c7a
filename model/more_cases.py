# ---------------------------------------------------------------
# more_cases.py  Further testbench cases beyond the first nine
# ---------------------------------------------------------------
import math

import numpy as np

import make_cases as base
import minivet_model as model
import random_fields
from make_cases import CORE_NS, KH, SPI_RESET_RECOVERY, SPI_STEP, flat, identity_set, mask_of


# ---------------------------------------------------------------
# Case with commands that the generator does not model
# ---------------------------------------------------------------
class TimedCase(base.Case):
    """A case with pixel clock stops, test mode changes and reads whose value
    the builder gives itself, in stim.txt in time order."""

    def __init__(self, name, rules, pixel_period_ps=11111):
        super().__init__(name, rules, pixel_period_ps)
        self.extra = []
        self.extra_end = 0.0

    def add_line(self, time, text, until=None):
        self.extra.append((time, text))
        self.extra_end = max(self.extra_end, until if until is not None else time)

    def pixel_stop(self, at, duration):
        self.add_line(at, f"pixstop {int(round(at))} {int(duration)}", at + duration)

    def test_mode(self, at, test_mode, scan_en=0):
        self.add_line(at, f"testmode {int(round(at))} {test_mode} {scan_en}")

    def test_mode_at_record(self, at, test_mode, scan_en=0):
        self.add_line(at, f"testrec {int(round(at))} {test_mode} {scan_en}")

    def known_read(self, address, value, mask=0xFFFFFFFF, at=None):
        time = self.spi_time(at)
        self.add_line(time, f"spir {int(round(time))} {address:02X} {value & mask:08X} {mask:08X}",
                      time + SPI_STEP)
        return time

    def write_files(self, root):
        result = super().write_files(root)
        path = root / self.name / "stim.txt"
        blocks = []
        for line in path.read_text().splitlines():
            words = line.split()
            if words and words[0] == "row":
                blocks[-1][2].append(line)
            elif len(words) > 1 and words[0] not in ("pixclk", "end") and not line.startswith("#"):
                blocks.append((int(words[1]), 0, [line]))
            elif words and words[0] == "end":
                end = int(words[1])
            else:
                blocks.append((-1, 0, [line]))
        blocks += [(int(round(time)), 1, [text]) for time, text in self.extra]
        blocks.sort(key=lambda block: (block[0], block[1]))
        end = max(end, int(self.extra_end + 5000.0))
        lines = [line for block in blocks for line in block[2]] + [f"end {end}"]
        path.write_text("\n".join(lines) + "\n")
        return result


def after_clock_rise(time):
    """A time just after a rising edge of clk in the bench, whose edges fall
    at 3.75 ns past each 10 ns step of stimulus time."""
    return math.ceil((time - 4.0) / CORE_NS) * CORE_NS + 4.0


# ---------------------------------------------------------------
# Label reuse, peak sums and frame heights
# ---------------------------------------------------------------
def reuse_frame():
    """137 vertical lines open at once, line 135 ending early, and a dot
    that starts after its label was freed."""
    lines = 137
    width, height = 304, 32
    pixels = flat(width, height, 100)
    for line in range(lines):
        last = KH + 1 if line == 135 else KH + 6 + line % 16
        pixels[KH:last + 1, 8 + 2 * line] = 1200
    pixels[KH + 6, 290] = 1200
    return pixels


def peaks_frame():
    """A region of 34 peaks, the last four added from the label row alone."""
    width, height = 160, 48
    pixels = flat(width, height, 0)

    # A column with one peak a row, then four teeth below it
    for row in range(4, 34):
        pixels[row, 60:63] = 1000
        pixels[row, 60 if row % 2 == 0 else 62] = 2000
    pixels[34, 61:69:2] = 1000
    pixels[35, 62:70:2] = 2000

    # A blob right of the teeth holds the entry cache, so each tooth's peak
    # goes to the table from its prefetched entry.
    pixels[34:36, 120:122] = 1500
    return pixels


def comb_frame():
    """A comb of 40 teeth whose peaks are all added from the label row."""
    width, height = 256, 24
    pixels = flat(width, height, 0)
    pixels[14, 41:120:2] = 1000
    pixels[15, 40:120:2] = 2000
    pixels[14:16, 180:182] = 1500
    return pixels


def holds_frame():
    """The labeler's worst holds: a comb of 60 teeth whose merges fill the
    table port, a region nested in a U right after it, whose closure pass
    follows a link to a root that no register holds, and a blob that holds
    the entry cache while the teeth are closed."""
    width, height = 192, 16
    row = 10
    pixels = flat(width, height, 0)
    pixels[row, 11:131:2] = 1000
    pixels[row + 1, 10:130:2] = 2000

    # The last row takes the inner dot first, so the outer label is linked away.
    left = 136
    pixels[row - 3, left:left + 11] = 1200
    pixels[row - 2:row, left] = 1200
    pixels[row - 2:row, left + 10] = 1200
    pixels[row - 1, left + 5] = 1300
    pixels[row, left] = 1200
    pixels[row, left + 4:left + 12] = 1200

    pixels[row + 1:row + 3, 175:177] = 1500
    return pixels


def saturating_comb_frame():
    """A comb of 70 teeth, whose running peak sum passes the top of its
    7-bit range and stays there."""
    width, height = 192, 16
    row = 9
    pixels = flat(width, height, 0)
    pixels[row, 11:151:2] = 1000
    pixels[row + 1, 10:150:2] = 2000
    pixels[row:row + 2, 175:177] = 1500
    return pixels


def linked_comb_frame():
    """A comb of 61 teeth under a zigzag, whose root is linked to a new
    label at the first tooth, so every later tooth shows the link."""
    width, height = 192, 16
    row = 9
    pixels = flat(width, height, 0)
    pixels[row - 3, 21:140:2] = 1000
    pixels[row - 2, 20:141:2] = 2000
    pixels[row - 1, 20:141:2] = 1500

    # Starts below the background, so it takes a new label first.
    pixels[row, 10:21] = 1000
    return pixels


def older_link_frame():
    """A comb linked away at its first tooth, then a second link in the
    same row, after which the teeth and a touch follow the older link
    through the table."""
    width, height = 192, 16
    row = 9
    pixels = flat(width, height, 0)
    pixels[row - 4, 22:119:2] = 1000
    pixels[row - 3, 21:120:2] = 1000
    for column in list(range(20, 61, 2)) + list(range(72, 121, 2)):
        pixels[row - 2:row, column] = (2000, 1500)
    pixels[row - 1, 70] = 1500
    pixels[row, 10:21] = 1000

    # Joins the comb to the lone pixel above column 70, which replaces the last link.
    pixels[row, 61:71] = 1000
    pixels[row, 90:92] = 1000
    return pixels


def last_row_frame():
    """Twenty single pixels in the last searched row, more than the
    closed-label queue takes at the frame end."""
    width, height = 192, 16
    pixels = flat(width, height, 100)
    pixels[height - 1, 16:176:8] = 1500
    return pixels


def heights_frame(width, height, shift):
    pixels = flat(width, height, 100)
    pixels[height // 2, 20 + shift:23 + shift] = 1500
    pixels[height // 2 + 1, 21 + shift] = 1500
    return pixels


def case_reuse():
    case = base.Case("reuse", [
        "label reuse with 137 regions open: a freed label is reused, never one in use",
        "a peak sum that passes 31 from the label row alone saturates at 31 with overflow",
        "frame heights of 17, 19, 21 and 22 rows in a row, none a multiple of the line buffers",
        "a frame that starts while CONTROL.enable is 0 is discarded, and the next one is taken",
    ])
    # Discarded while enable is 0
    finish = case.frame(heights_frame(96, 20, 30), 20, at=1000.0)

    start, end = identity_set()
    case.write_set(200, 0, start, end, at=finish + 5000.0)

    pixels = reuse_frame()
    finish = case.frame(pixels, 20, at=case.spi_free + 5000.0, expect_foreground=mask_of(pixels, 100))

    pixels = peaks_frame()
    finish = case.frame(pixels, 20, at=finish + 5000.0, expect_foreground=pixels > 0)

    for index, height in enumerate((17, 19, 21, 22)):
        pixels = heights_frame(96, height, 3 * index)
        finish = case.frame(pixels, 20, at=finish + 5000.0, expect_foreground=mask_of(pixels, 100))
    case.read(model.ADDR_RECORD_COUNT, at=finish + 20000.0)
    case.read(model.ADDR_DROP_COUNT)
    case.read(model.ADDR_FRAME_COUNT)
    return case


def case_comb():
    case = base.Case("comb", [
        "requirement 5: latency of a comb of 40 peaks whose entry is not in the cache",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    pixels = comb_frame()
    case.frame(pixels, 20, at=40000.0, expect_foreground=pixels > 0)
    return case


def case_holds():
    case = base.Case("holds", [
        "requirement 5: latency at the worst labeler holds, 16 blanking cycles at a 90 MHz pixel clock",
        "a comb of 60 teeth, a linked label in a closure pass, a busy entry cache, no pixel lost",
        "a comb of 70 teeth whose running peak sum saturates at +63, with overflow and blend",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    pixels = holds_frame()
    finish = case.frame(pixels, 16, at=40000.0, expect_foreground=pixels > 0)
    pixels = saturating_comb_frame()
    finish = case.frame(pixels, 16, at=finish + 5000.0, expect_foreground=pixels > 0)
    case.read(model.ADDR_OVERFLOW_COUNT, at=finish + 10000.0)
    case.read(model.ADDR_RECORD_COUNT)
    return case


def case_linked_comb():
    case = base.Case("linked_comb", [
        "comb teeth of a label linked away in the scan row cost no hold, 90 MHz pixel clock, no pixel lost",
        "a label linked before the last link is followed through its entry in a touch and a closure",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    pixels = linked_comb_frame()
    finish = case.frame(pixels, 16, at=40000.0, expect_foreground=pixels > 0)
    pixels = older_link_frame()
    finish = case.frame(pixels, 16, at=finish + 5000.0, expect_foreground=pixels > 0)
    case.read(model.ADDR_OVERFLOW_COUNT, at=finish + 10000.0)
    case.read(model.ADDR_RECORD_COUNT)
    return case


def case_last_row():
    case = base.Case("last_row", [
        "20 regions open at the frame end wait for the closed-label queue, none dropped",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    pixels = last_row_frame()
    finish = case.frame(pixels, 16, at=40000.0, expect_foreground=pixels > 100)
    case.read(model.ADDR_RECORD_COUNT, at=finish + 20000.0)
    case.read(model.ADDR_DROP_COUNT)
    case.read(model.ADDR_STATUS, model.STATUS_DROP)
    return case


def retired_slot_frame():
    """The comb of linked_comb_frame, whose teeth reach the scan through
    the last link, and ten vertical lines right of it that need the
    prefetch slots in the same rows."""
    pixels = linked_comb_frame()
    for column in range(146, 183, 4):
        pixels[5:16, column] = 1200
    return pixels


def queue_drop_frame():
    """Single pixels four columns apart along one row, each a region that
    closes in the next row."""
    width, height = 192, 16
    pixels = flat(width, height, 100)
    pixels[8, 10:width - 9:4] = 1500
    return pixels


def link_read_frame():
    """A seeded random field, 35 percent foreground, whose merges leave
    linked labels in the label row. Some of them are met through the
    prefetch and some through table reads, by touches and closure tests."""
    width, height = 128, 16
    rng = np.random.default_rng(1312)
    pixels = flat(width, height, 100)
    foreground = rng.random((height, width)) < 0.35
    foreground[:, :8] = False
    foreground[:, width - 9:] = False
    foreground[:KH, :] = False
    pixels[foreground] = 1200
    return pixels


def case_retired_slot():
    case = base.Case("retired_slot", [
        "a slot of a label linked away is retired by the label as stored, though its run reaches the scan as the root",
        "later label-row runs of the frame are still prefetched, 90 MHz pixel clock, no pixel lost",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    pixels = retired_slot_frame()
    finish = case.frame(pixels, 16, at=40000.0, expect_foreground=pixels > 0)
    case.read(model.ADDR_OVERFLOW_COUNT, at=finish + 10000.0)
    case.read(model.ADDR_RECORD_COUNT)
    return case


def case_queue_drop():
    case = base.Case("queue_drop", [
        "44 regions closing four columns apart fill the closed-label queue in the frame, so some are dropped",
        "the records that leave keep their order, DROP_COUNT and STATUS.drop are set, no pixel is lost",
    ])
    case.expect_queue_drops()
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    pixels = queue_drop_frame()
    finish = case.frame(pixels, 16, at=40000.0, expect_foreground=mask_of(pixels, 100))
    case.read(model.ADDR_DROP_COUNT, mask=0xFFFF, at=finish + 10000.0, nonzero=True)
    case.read(model.ADDR_STATUS, mask=model.STATUS_DROP, nonzero=True)
    case.read(model.ADDR_OVERFLOW_COUNT)
    return case


def case_link_reads():
    case = base.Case("link_reads", [
        "linked labels met through a prefetched slot and through table reads, by touches on both sides and closure tests",
        "90 MHz pixel clock, no pixel lost",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    pixels = link_read_frame()
    finish = case.frame(pixels, 16, at=40000.0, expect_foreground=mask_of(pixels, 100))
    case.read(model.ADDR_OVERFLOW_COUNT, at=finish + 10000.0)
    case.read(model.ADDR_RECORD_COUNT)
    return case


# ---------------------------------------------------------------
# Teeth that alternate with other regions
# ---------------------------------------------------------------
def alternating_frame(width, teeth, pitch, linked, step=1):
    """A comb under a zigzag whose teeth alternate with lone pixels in the
    label row. The scan row joins each lone pixel to the comb, a new link
    at every tooth. With linked set, a run left of the comb first links the
    comb's root away, so each tooth also shows a link that the last link
    no longer holds. The zigzag's runs are step pixels long; longer runs
    keep a wide comb within the label count."""
    height, row = 16, 10
    pixels = flat(width, height, 0)
    first = 20
    last = first + pitch * (teeth - 1)
    offset = np.arange(last + 1 - first)
    upper = (offset // step) % 2 == 1
    pixels[row - 6, first:last + 1][upper & (offset < last - first)] = 1000
    pixels[row - 5, first:last + 1][~upper] = 1000
    for column in range(first, last + 1, pitch):
        pixels[row - 4:row, column] = 1500
        if column < last:
            pixels[row - 1, column + pitch // 2] = 1200
            pixels[row, column + 1:column + pitch // 2] = 1500
            pixels[row, column + pitch // 2 + 1:column + pitch] = 1500
    if linked:
        pixels[row, 10:first] = 1000
    return pixels


def bar_comb_frame(width, teeth, pitch):
    """A comb hanging from a bar, teeth three rows long with a lone pixel
    between each two in their last row, and a solid row below that joins
    every tooth and lone pixel. The bar and the joining row rise 7 a
    column, so that the background's lag keeps them above the threshold."""
    height, row = 16, 6
    pixels = flat(width, height, 0)
    first = 20
    last = first + pitch * (teeth - 1)
    pixels[row, first:last + 1] = 380 + 7 * np.arange(last + 1 - first)
    for column in range(first, last + 1, pitch):
        pixels[row + 1:row + 4, column] = 1500
        if column < last:
            pixels[row + 3, column + pitch // 2] = 1200
    pixels[row + 4, first:last + 1] = pixels[row, first:last + 1]
    return pixels


# ---------------------------------------------------------------
# Labeler steps of successive columns
# ---------------------------------------------------------------
def ramp(length, first=400, step=40):
    """Rising values along a long run, which stay above the running
    background mean that a flat run would catch up with."""
    return first + step * np.arange(length)


def draw_nest(pixels, left, right, top, levels, pitch):
    """Nested arches, each a region of its own, whose arms all reach the
    row above the one returned."""
    bottom = top + 2 * levels
    for level in range(levels):
        first, last = left + pitch * level, right - pitch * level
        pixels[top + 2 * level, first:last + 1] = ramp(last - first + 1, 1600, 10)
        pixels[top + 2 * level + 1:bottom, first] = 2000
        pixels[top + 2 * level + 1:bottom, last] = 3500
    return bottom


def draw_spaced_nest(pixels, left, top, levels):
    """Arches four columns apart. One scan run joins the left arms, and
    under the right arms a lone pixel between two arms takes a new label,
    so each arm's root has left the cache and is read from the table."""
    pitch = 4
    right = left + 2 * pitch * (levels - 1) + 8
    bottom = draw_nest(pixels, left, right, top, levels, pitch)
    inner = left + pitch * (levels - 1)
    pixels[bottom, left - 1:inner + 2] = ramp(inner - left + 3)
    for level in range(levels):
        column = right - pitch * level
        pixels[bottom, column] = 2500
        if level < levels - 1:
            pixels[bottom, column - 2] = 2500
    return bottom


def chain_frame():
    """Forty-one teeth, each a region of its own, joined by one scan run."""
    width, height = 192, 16
    row = 13
    pixels = flat(width, height, 0)
    pixels[row - 4:row + 1, 20:101:2] = 1000
    pixels[row + 1, 19:102] = ramp(83)
    pixels[row + 1:row + 3, 175:177] = 1500
    return pixels


def arches_frame():
    """Eight nested arches two columns apart, joined by one scan run."""
    width, height = 192, 24
    left, right = 20, 110
    pixels = flat(width, height, 0)
    bottom = draw_nest(pixels, left, right, 4, 8, 2)
    pixels[bottom, left - 1:right + 2] = ramp(right - left + 3)
    pixels[bottom:bottom + 2, 175:177] = 1500
    return pixels


def pairs_frame():
    """Runs of two pixels under a comb of separate teeth. Each run loads
    the tooth on its left and merges the one on its right in the next
    cycle, and its last pixel then waits for the merged sums."""
    width, height = 192, 16
    row = 12
    pairs = 14
    pixels = flat(width, height, 0)
    pixels[row - 4:row + 1, 21:21 + 4 * pairs:2] = 1000
    for pair in range(pairs):
        column = 22 + 4 * pair
        pixels[row + 1, column:column + 2] = (1500, 2000)
    pixels[row + 1:row + 3, 175:177] = 1500
    return pixels


def spaced_nests_frame():
    width, height = 192, 24
    pixels = flat(width, height, 0)
    draw_spaced_nest(pixels, 20, 4, 6)
    bottom = draw_spaced_nest(pixels, 84, 7, 6)
    pixels[bottom + 2:bottom + 4, 175:177] = 1500
    return pixels


def edges_frame():
    """Spaced arches against the last searched column, whose table reads
    end their row, regions down the first and the last searched column,
    and twenty regions in the last searched row."""
    width, height = 192, 24
    first, last = 8, width - 9
    pixels = flat(width, height, 0)
    bottom = draw_spaced_nest(pixels, last - 48, 4, 6)
    pixels[4:bottom - 1, first] = 4000
    pixels[bottom + 1, first:first + 2] = 1500

    # Last searched row
    for column in list(range(first, 176, 9)) + [last]:
        pixels[height - 1, column] = 1500
    pixels[height - 2, first] = pixels[height - 2, last] = 1500
    return pixels


def case_merge_chain():
    case = base.Case("merge_chain", [
        "one scan run joins 41 label-row runs of different regions, a link at every second column",
        "nested arches joined by one scan run: their right arms reach the scan as labels linked away "
        "earlier in the row, and their prefetched entries show the link",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    pixels = chain_frame()
    finish = case.frame(pixels, 16, at=40000.0, expect_foreground=pixels > 0)
    pixels = arches_frame()
    finish = case.frame(pixels, 16, at=finish + 5000.0, expect_foreground=pixels > 0)
    case.read(model.ADDR_OVERFLOW_COUNT, at=finish + 10000.0)
    case.read(model.ADDR_RECORD_COUNT)
    return case


def case_read_holds():
    case = base.Case("read_holds", [
        "a load and a merge in one column and a merge hold in the next, 14 times in one row",
        "six table reads in one row, in two rows of a frame, 90 MHz pixel clock, no pixel lost",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    pixels = pairs_frame()
    finish = case.frame(pixels, 16, at=40000.0, expect_foreground=pixels > 0)
    pixels = spaced_nests_frame()
    finish = case.frame(pixels, 16, at=finish + 5000.0, expect_foreground=pixels > 0)
    case.read(model.ADDR_OVERFLOW_COUNT, at=finish + 10000.0)
    case.read(model.ADDR_RECORD_COUNT)
    return case


def case_edges():
    case = base.Case("edges", [
        "table reads end a row, so the next row's first columns follow its last one closely",
        "regions in the first and the last searched column on consecutive rows",
        "20 regions of the last searched row, at both of its ends, close at the frame end with the queue full",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    pixels = edges_frame()
    finish = case.frame(pixels, 16, at=40000.0, expect_foreground=pixels > 0)
    case.read(model.ADDR_OVERFLOW_COUNT, at=finish + 10000.0)
    case.read(model.ADDR_RECORD_COUNT)
    case.read(model.ADDR_DROP_COUNT)
    return case


# ---------------------------------------------------------------
# Resets with regions open
# ---------------------------------------------------------------
def open_regions_frame():
    """Ten lines open from row 5 to row 20, two of them joined in row 10,
    two dots that close early, and a long run in row 14 across which the
    reset falls."""
    width, height = 192, 24
    pixels = flat(width, height, 100)
    for index in range(10):
        pixels[5:21, 20 + 16 * index] = 3000
    pixels[10, 20:37] = 1200
    pixels[14, 40:121] = ramp(81, 400, 25)
    pixels[5, 180] = 1200
    pixels[6, 12] = 1200
    return pixels


def after_reset_frame():
    """Fewer regions than were open at the reset."""
    width, height = 192, 16
    pixels = flat(width, height, 100)
    pixels[6:9, 30] = 1200
    pixels[8, 60:63] = 1200
    pixels[10:12, 100:102] = 1200
    return pixels


def case_open_reset():
    case = base.Case("open_reset", [
        "soft reset in mid-row with nine regions open and a run under way, then a frame with three regions",
        "rst_n at the same point, the configuration written again, then the same frame",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    width, blanking = 192, 16

    # The labeler is about 26 columns behind the pins, so the resets fall
    # near column 90 of the run in row 14.
    reset_offset = (9 + 14 * (width + blanking) + 116) * case.pixel_ns

    # Soft reset
    pixels = open_regions_frame()
    frame_start = 40000.0
    finish = case.frame(pixels, blanking, at=frame_start, expect_foreground=mask_of(pixels, 100))
    case.write(model.ADDR_CONTROL, model.CONTROL_ENABLE | model.CONTROL_SOFT_RESET,
               at=frame_start + reset_offset - base.SPI_WRITE_LANDS)
    pixels = after_reset_frame()
    finish = case.frame(pixels, blanking, at=finish + 5000.0, expect_foreground=mask_of(pixels, 100))
    case.read(model.ADDR_RECORD_COUNT, at=finish + 10000.0)

    # Chip reset
    pixels = open_regions_frame()
    frame_start = case.spi_free + 5000.0
    finish = case.frame(pixels, blanking, at=frame_start, expect_foreground=mask_of(pixels, 100))
    reset_at = frame_start + reset_offset
    case.reset(reset_at, 200)
    case.spi_free = 0.0
    case.write_set(200, 0, start, end, at=reset_at + 200 + SPI_RESET_RECOVERY)
    pixels = after_reset_frame()
    finish = case.frame(pixels, blanking, at=max(finish, case.spi_free) + 5000.0,
                        expect_foreground=mask_of(pixels, 100))
    case.read(model.ADDR_RECORD_COUNT, at=finish + 10000.0)
    case.read(model.ADDR_FRAME_COUNT)
    return case


# ---------------------------------------------------------------
# Chip reset while the pixel clock is stopped, and in test mode
# ---------------------------------------------------------------
def overflow_round(case, width, at):
    """A flat frame at the fast pixel clock, which loses pixels, and then a
    stop of the pixel clock; returns the stop time."""
    start, end = identity_set()
    case.write_set(1, 0, start, end, at=at)
    finish = case.frame(flat(width, 16, 0x100), 8, at=case.spi_free + 3000.0)
    return finish + 5000.0


def case_clockstop():
    case = TimedCase("clockstop", [
        "rst_n while pix_clk is stopped: OVERFLOW_COUNT and STATUS read 0 before and after pix_clk runs again",
        "rst_n shorter than a clk period in test mode, left again after it: STATUS and OVERFLOW_COUNT read 0",
    ], pixel_period_ps=6000)
    stop_length = 30000.0

    # Chip reset with pix_clk stopped
    stop = overflow_round(case, 256, 1000.0)
    case.pixel_stop(stop, stop_length)
    case.reset(stop + 2000.0, 200)
    case.spi_free = stop + 2200.0 + SPI_RESET_RECOVERY
    case.known_read(model.ADDR_OVERFLOW_COUNT, 0, 0xFFFF)
    case.known_read(model.ADDR_STATUS, 0, 0xF)
    case.known_read(model.ADDR_OVERFLOW_COUNT, 0, 0xFFFF, at=stop + stop_length + 2000.0)
    case.known_read(model.ADDR_STATUS, 0, 0xF)

    # Chip reset in test mode, between two clk edges. The chip as built loses
    # counts of pixels at these widths whose Gray bit 4 is set, so that a
    # synchronizer flop that keeps its value through the reset is seen.
    for width in (216, 224):
        stop = overflow_round(case, width, case.spi_free + 2000.0)
        case.pixel_stop(stop, stop_length)
        case.test_mode(stop + 1000.0, 1)
        reset_at = after_clock_rise(stop + 2000.0)
        case.reset(reset_at, 4)
        case.test_mode(stop + 3000.0, 0)
        case.spi_free = stop + 4000.0
        case.known_read(model.ADDR_STATUS, 0, 0xF)
        case.known_read(model.ADDR_OVERFLOW_COUNT, 0, 0xFFFF)
    return case


# ---------------------------------------------------------------
# Record finished in capture mode
# ---------------------------------------------------------------
def case_capture():
    case = TimedCase("capture", [
        "test_mode rises with scan_en low after the first byte of a record: its other bytes follow on clk, one a cycle",
        "the frame end behind that record is flagged in STATUS.frame_done, read once test_mode is low again",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)

    # The region lies in the last searched row at the right edge, so the
    # labeler has queued the frame end before the record starts. Test mode
    # then meets only the record port busy, and no later record reads the
    # held memories.
    width, height = 64, 16
    pixels = flat(width, height, 100)
    pixels[height - 2:height, width - 12:width - 10] = 1500
    frame_at = case.spi_free + 3000.0
    finish = case.frame(pixels, 16, at=frame_at, expect_foreground=mask_of(pixels, 100))
    case.test_mode_at_record(frame_at, 1)
    case.test_mode(finish + 4000.0, 0)

    case.spi_free = finish + 6000.0
    case.read(model.ADDR_STATUS, model.STATUS_FRAME_DONE)
    case.read(model.ADDR_RECORD_COUNT)
    return case


def case_alternating_links():
    case = base.Case("alternating_links", [
        "comb teeth of a label linked away alternate with new links in the scan row, the last link "
        "changing at every tooth, minimum blanking at a 90 MHz pixel clock, no pixel lost",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    pixels = alternating_frame(256, 7, 4, linked=True)
    finish = case.frame(pixels, 8, at=40000.0, expect_foreground=pixels > 0)
    pixels = alternating_frame(256, 4, 8, linked=True)
    finish = case.frame(pixels, 8, at=finish + 5000.0, expect_foreground=pixels > 0)
    case.read(model.ADDR_OVERFLOW_COUNT, at=finish + 10000.0)
    case.read(model.ADDR_RECORD_COUNT)
    return case


def alternation_case(name, linked):
    rules = ["101 comb teeth alternating with 100 lone pixels that the scan row joins to the comb, "
             "minimum blanking at a 90 MHz pixel clock, no pixel lost"]
    if linked:
        rules.append("the comb's root is linked away at its first tooth, so the last link changes at every tooth")
    case = base.Case(name, rules)
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    pixels = alternating_frame(512, 101, 4, linked)
    finish = case.frame(pixels, 8, at=40000.0, expect_foreground=pixels > 0)
    case.read(model.ADDR_OVERFLOW_COUNT, at=finish + 10000.0)
    case.read(model.ADDR_RECORD_COUNT)
    return case


def case_alternation_linked():
    return alternation_case("alternation_linked", linked=True)


def case_alternation_unlinked():
    return alternation_case("alternation_unlinked", linked=False)


def case_alternating_teeth():
    case = base.Case("alternating_teeth", [
        "24 comb teeth at every fourth column alternating with lone pixels that the scan row joins to the comb, "
        "W = 256 at a 90 MHz pixel clock with 8 and 16 blanking cycles, no pixel lost",
        "the same comb with its root linked away at the first tooth",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    finish = 40000.0 - 5000.0
    for blanking in (8, 16):
        for linked in (False, True):
            pixels = alternating_frame(256, 24, 4, linked)
            finish = case.frame(pixels, blanking, at=finish + 5000.0, expect_foreground=pixels > 0)
    case.read(model.ADDR_OVERFLOW_COUNT, at=finish + 10000.0)
    case.read(model.ADDR_RECORD_COUNT)
    return case


def case_bar_comb():
    case = base.Case("bar_comb", [
        "24 teeth at every fourth and at every eighth column hanging from a bar, with lone pixels between them "
        "in their last row and a solid row below that joins them, W = 256, minimum blanking at a 90 MHz pixel "
        "clock, no pixel lost",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    finish = 40000.0 - 5000.0
    for pitch in (4, 8):
        pixels = bar_comb_frame(256, 24, pitch)
        finish = case.frame(pixels, 8, at=finish + 5000.0, expect_foreground=pixels > 0)
    case.read(model.ADDR_OVERFLOW_COUNT, at=finish + 10000.0)
    case.read(model.ADDR_RECORD_COUNT)
    return case


def case_merge_tail():
    # Seed 685 of a search over random fields, at the frame times of that
    # search, which set where the gaps of the 90 MHz pixel clock fall.
    case = base.Case("merge_tail", [
        "random fields in which a merge is joined in a cycle without a column after a run end, "
        "whose provisional term is then counted once",
    ])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    finish = 40000.0
    for index, density in enumerate((0.30, 0.35, 0.40)):
        pixels = random_fields.field(6850 + index, density)
        finish = case.frame(pixels, 16, at=finish if index == 0 else finish + 5000.0,
                            expect_foreground=mask_of(pixels, 100))
    case.read(model.ADDR_OVERFLOW_COUNT, at=finish + 10000.0)
    case.read(model.ADDR_RECORD_COUNT)
    return case


CASES = [case_reuse, case_comb, case_holds, case_linked_comb, case_last_row, case_clockstop, case_capture,
         case_retired_slot, case_queue_drop, case_link_reads, case_merge_chain, case_read_holds, case_edges,
         case_open_reset, case_alternating_links, case_alternation_linked, case_alternation_unlinked,
         case_merge_tail, case_alternating_teeth, case_bar_comb]



# ---------------------------------------------------------------
# Soft resets and STATUS.frame_done against the record port
# ---------------------------------------------------------------
# These cases place SPI accesses inside records, so they take the record
# port's timing from the chip as built, in the testbench's clock phases.
# RECORD_LAUNCH is the time from the isolated record's reference pixel to
# its first byte in reset_count, and FRAME_END_LAUNCH the time from
# the frame end to the first byte of the frame end's first record.
# Records that wait leave RECORD_PERIOD apart. Every access falls at
# least 20 ns away from a byte edge where the outcome changes, and a
# pipeline change that moves these figures by more calls for new ones.
RECORD_LAUNCH = 367.0
FRAME_END_LAUNCH = 377.0
RECORD_PERIOD = 180.0
BYTE_NS = 20.0

# A read samples its register about 465 ns after the transfer starts.
STATUS_SAMPLE = 465.0


class PortCase(TimedCase):
    """A case with soft resets inside records, whose outcome the builder
    gives, written as raw SPI writes that the model does not follow.
    `lost` lists the frames whose records the soft reset stops."""

    def __init__(self, name, rules, pixel_period_ps=11111):
        super().__init__(name, rules, pixel_period_ps)
        self.lost = []

    def raw_write(self, address, data, at):
        time = self.spi_time(at)
        self.add_line(time, f"spiw {int(round(time))} {address:02X} {data:08X}", time + SPI_STEP)
        return time

    def simulate(self):
        super().simulate()
        self.records = [record for record in self.records if record.frame not in self.lost]


def identity_records(pixels, threshold):
    start, end = identity_set()
    active = model.ActiveSet(threshold=threshold, scale=0, start=start, end=end)
    records, _, _ = model.process_frame(pixels, active)
    return records


def last_row_pixels(width, height, columns, values):
    pixels = flat(width, height, 0)
    pixels[height - 1, columns] = values
    return pixels


def case_done_after_last():
    case = PortCase("done_after_last", [
        "STATUS.frame_done is set once the frame's last record has left the port, not while the last "
        "record is sent with the one before it handed over",
        "three regions of the last searched row close when pix_fv falls, 89.99 MHz pixel clock",
    ], pixel_period_ps=11112)
    start, end = identity_set()
    case.write_set(1, 0, start, end, at=1000.0)
    width, height, blanking = 128, 12, 16
    pixels = last_row_pixels(width, height, [20, 40, 60], 900)
    frame_at = 40000.0
    finish = case.frame(pixels, blanking, at=frame_at, expect_foreground=pixels > 0)

    # STATUS is sampled halfway through the third record.
    third = frame_at + case.frame_length(pixels, blanking) + FRAME_END_LAUNCH + 2 * RECORD_PERIOD
    case.known_read(model.ADDR_STATUS, 0, model.STATUS_FRAME_DONE, at=third + 4 * BYTE_NS - STATUS_SAMPLE)
    case.spi_free = finish + 5000.0
    case.read(model.ADDR_STATUS, model.STATUS_FRAME_DONE)
    case.read(model.ADDR_RECORD_COUNT)
    return case


def flow_frame(scale):
    """Thirty single pixels in the last searched row, whose records leave
    back to back after the frame end."""
    columns = [20 + 12 * index for index in range(30)]
    values = [(800 + 10 * index) // scale for index in range(30)]
    return last_row_pixels(400, 12, columns, values)


def case_reset_in_flow():
    case = PortCase("reset_in_flow", [
        "soft reset while the records of the frame end leave back to back: the record in flight "
        "leaves whole, the records queued are lost and RECORD_COUNT counts those sent",
        "the next frame gives all its records",
    ])
    case.subset = True
    start, end = identity_set()
    case.write_set(1, 0, start, end, at=1000.0)
    blanking = 16
    pixels = flow_frame(1)
    frame_at = 40000.0
    finish = case.frame(pixels, blanking, at=frame_at, expect_foreground=pixels > 0)

    # The write lands 60 ns into the tenth record.
    sent = 10
    landing = (frame_at + case.frame_length(pixels, blanking) + FRAME_END_LAUNCH
               + (sent - 1) * RECORD_PERIOD + 3 * BYTE_NS)
    case.raw_write(model.ADDR_CONTROL, model.CONTROL_ENABLE | model.CONTROL_SOFT_RESET,
                   at=landing - base.SPI_WRITE_LANDS)
    case.spi_free = finish + 10000.0
    case.known_read(model.ADDR_RECORD_COUNT, sent)

    pixels = flow_frame(2)
    finish = case.frame(pixels, blanking, at=case.spi_free + 3000.0, expect_foreground=pixels > 0)
    case.spi_free = finish + 10000.0
    case.known_read(model.ADDR_RECORD_COUNT, sent + 30)
    case.known_read(model.ADDR_FRAME_COUNT, 2, 0xFFFF)
    return case


def sweep_frame():
    pixels = flat(96, 13, 0)
    pixels[7, 30:38] = 900
    return pixels


# Landings of the soft reset write against the first byte. A write that
# lands 40 ns before it stops the record, and the others, from 20 ns
# after it to past the last byte, let it finish.
SWEEP_POSITIONS = [-40.0] + [10.0 * step for step in range(2, 19)]
SOFT_RESET_TAKEN = 25.0

# 10,000 periods of the testbench's core clock (10.001 ns), so every frame
# meets the same core clock phase. The pixel clock's phase drifts 0.11 ns
# a frame, and the first frame starts where that keeps the pixel FIFO's
# crossing at the same cycle in every frame.
SWEEP_START = 40033.0
SWEEP_SPACING = 100010.0


def case_reset_count():
    case = PortCase("reset_count", [
        "RECORD_COUNT counts a record in flight when a soft reset begins, the write landing from "
        "20 ns after its first byte to past its last byte, one frame each",
        "a soft reset taken before a record's first byte has left stops the record, which is not counted",
    ])
    start, end = identity_set()
    case.write_set(1, 0, start, end, at=1000.0)
    width, blanking = 96, 16
    pixels = sweep_frame()
    (record,) = identity_records(pixels, 1)
    frame_at = SWEEP_START
    count = 0
    for index, position in enumerate(SWEEP_POSITIONS):
        finish = case.frame(pixels, blanking, at=frame_at, expect_foreground=pixels > 0)
        reference = case.pixel_time(frame_at, width, blanking, record.ref_row, record.ref_col)
        case.raw_write(model.ADDR_CONTROL, model.CONTROL_ENABLE | model.CONTROL_SOFT_RESET,
                       at=reference + RECORD_LAUNCH + position - base.SPI_WRITE_LANDS)
        if position < -SOFT_RESET_TAKEN:
            case.lost.append(index)
        else:
            count += 1
        case.known_read(model.ADDR_RECORD_COUNT, count, at=finish + 3000.0)
        frame_at += SWEEP_SPACING
    return case


CASES += [case_done_after_last, case_reset_in_flow, case_reset_count]


# Pixel clock stopped right after the frame end
# ---------------------------------------------------------------
# In the first case of a testbench run pix_clk first rises 1.3 ns after the
# run begins, and stimulus time starts when the chip reset ends 201.25 ns in.
FIRST_PIXEL_EDGE = 1.3 - 201.25


def next_pixel_edge(case, time):
    """First rising edge of pix_clk after `time`, for the first case of a run."""
    cycles = math.floor((time - FIRST_PIXEL_EDGE) / case.pixel_ns) + 1
    return FIRST_PIXEL_EDGE + cycles * case.pixel_ns


def frame_stop_frame():
    """Five single pixels in the frame and two in its last line, the last
    searched row of the identity kernel."""
    pixels = flat(128, 13, 100)
    for row, column in ((4, 30), (5, 90), (7, 45), (9, 100), (10, 20), (12, 40), (12, 90)):
        pixels[row, column] = 1500
    return pixels


def stopped_frame(case, pixels, at, stop_length, expect_foreground=None):
    """A frame whose pix_clk stops half a cycle after the first sample with
    pix_fv low, so that no further edge follows it for the whole stop.
    Returns the frame end."""
    frame_at = next_pixel_edge(case, at) + case.pixel_ns / 2.0
    finish = case.frame(pixels, 16, at=frame_at, expect_foreground=expect_foreground)
    frame_end = next_pixel_edge(case, frame_at) + case.frame_length(pixels, 16)
    if abs(frame_end - finish) > case.pixel_ns:
        raise base.CaseError(f"{case.name}: frame end at {frame_end:.1f} ns, expected near {finish:.1f} ns")
    case.pixel_stop(frame_end + case.pixel_ns / 2.0, stop_length)
    return frame_end


def case_frame_stop():
    case = TimedCase("frame_stop", [
        "pix_clk stops right after the edge that samples pix_fv low: the regions of the last searched row close and their records leave within the latency bound",
        "STATUS.frame_done and RECORD_COUNT are set for that frame while pix_clk is stopped",
        "the next frame, after the clock runs again and writes the stopped frame's end marker, is processed whole",
        "soft reset while pix_clk is stopped after a frame end, then a whole frame once it runs again",
    ], pixel_period_ps=11112)
    pixels = frame_stop_frame()
    start, end = identity_set()
    case.write_set(1, 0, start, end, at=1000.0)

    # Stop of 200 us
    frame_end = stopped_frame(case, pixels, case.spi_free + 3000.0, 200000.0, mask_of(pixels, 100))
    case.spi_free = frame_end + 5000.0
    case.read(model.ADDR_STATUS, 0xF)
    case.read(model.ADDR_RECORD_COUNT)
    case.write(model.ADDR_STATUS, model.STATUS_FRAME_DONE)
    case.read(model.ADDR_STATUS, 0xF)

    # Soft reset in a stop of 20 us
    frame_end = stopped_frame(case, pixels, frame_end + 203000.0, 20000.0, mask_of(pixels, 100))
    case.spi_free = frame_end + 5000.0
    case.read(model.ADDR_STATUS, 0xF)
    case.read(model.ADDR_RECORD_COUNT)
    case.write(model.ADDR_CONTROL, model.CONTROL_ENABLE | model.CONTROL_SOFT_RESET)
    case.read(model.ADDR_CONTROL, 0x3)

    finish = case.frame(pixels, 16, at=frame_end + 23000.0, expect_foreground=mask_of(pixels, 100))
    case.read(model.ADDR_STATUS, 0xF, at=finish + 5000.0)
    case.read(model.ADDR_RECORD_COUNT)
    case.read(model.ADDR_FRAME_COUNT)
    return case


def case_fifo_stop():
    case = TimedCase("fifo_stop", [
        "pix_clk at 6 ns stops right after the first sample with pix_fv low while the FIFO is full: STATUS.frame_done is set in the stop",
        "the frame after the clock runs again is counted and sets STATUS.frame_done",
    ], pixel_period_ps=6000)
    pixels = flat(256, 16, 0x100)
    start, end = identity_set()
    case.write_set(1, 0, start, end, at=1000.0)

    frame_end = stopped_frame(case, pixels, case.spi_free + 3000.0, 20000.0)
    case.spi_free = frame_end + 5000.0
    case.read(model.ADDR_STATUS, model.STATUS_FRAME_DONE)
    case.read(model.ADDR_FRAME_COUNT)
    case.write(model.ADDR_STATUS, model.STATUS_FRAME_DONE)
    case.read(model.ADDR_STATUS, model.STATUS_FRAME_DONE)

    finish = case.frame(pixels, 16, at=frame_end + 23000.0)
    case.read(model.ADDR_STATUS, model.STATUS_FRAME_DONE, at=finish + 5000.0)
    case.read(model.ADDR_FRAME_COUNT)
    case.read(model.ADDR_OVERFLOW_COUNT, mask=0xFFFF, nonzero=True)
    return case


CASES += [case_frame_stop, case_fifo_stop]
