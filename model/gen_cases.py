#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Writes the testbench cases into tests/cases
# ============================================================================

import argparse
import math
import os
import sys

import curves
from ovl_model import (
    CTRL_CURSOR_ENABLE, CTRL_OETF_BANK, CTRL_OUT_ENABLE, CTRL_P0_EOTF_BANK, CTRL_P1_EOTF_BANK,
    CTRL_PLANE0_ENABLE, CTRL_PLANE1_ENABLE, CTRL_PLANE_ORDER, FIFO_DEPTH, ID_VALUE, KNEES_MAX, LAYOUT,
    REG_BG_B, REG_BG_RG, REG_CTRL, REG_CURSOR_POS, REG_CURVE_ADDR, REG_CURVE_DATA, REG_FIFO_FREE, REG_ID,
    REG_FRAME_COUNT, REG_STATUS, SET_OUTPUT, SET_PLANE0, SET_PLANE1, STATUS_COPY, STATUS_FIRST_COPY,
    STATUS_PIXEL_RESET, STATUS_WRITE_REFUSED, CurveMemory, csc_coef_addr, csc_post_addr, csc_pre_addr,
    gamut_coef_addr, knee_addr, knee_slope_addr, output_code, sat_u16)
from scenario import RESET_CLEAR_STATUS, RESET_READ_STATUS, Frame, Scenario

GENERATOR = "model/gen_cases.py"

# Clock periods of the bench's runs, for the cases that depend on their ratio
RING_NS = 5.0
HI_NS   = (0.841, 0.943)
LO_NS   = (1.683,)

# ----------------------------------------------------------------------------
# Settings helpers
# ----------------------------------------------------------------------------
LUMA_WEIGHTS = {"bt601": (0.299, 0.114), "bt709": (0.2126, 0.0722), "bt2020": (0.2627, 0.0593)}

BT709_TO_BT2020 = ((0.6274, 0.3293, 0.0433), (0.0691, 0.9195, 0.0114), (0.0164, 0.0880, 0.8956))


def fixed(value, bits):
    return int(math.floor(value * (1 << bits) + 0.5))


def ycbcr_matrix(standard, limited):
    kr, kb = LUMA_WEIGHTS[standard]
    kg = 1.0 - kr - kb
    luma = 1023.0 / 876.0 if limited else 1.0
    chroma = 1023.0 / 896.0 if limited else 1.0
    rows = ((luma, 0.0, 2.0 * (1.0 - kr) * chroma),
            (luma, -2.0 * kb * (1.0 - kb) / kg * chroma, -2.0 * kr * (1.0 - kr) / kg * chroma),
            (luma, 2.0 * (1.0 - kb) * chroma, 0.0))
    coef = [[fixed(value, 12) for value in row] for row in rows]
    pre = [64 if limited else 0, 512, 512]
    return coef, pre, [0, 0, 0]


RGB_IDENTITY = ([[0x1000, 0, 0], [0, 0x1000, 0], [0, 0, 0x1000]], [0, 0, 0], [0, 0, 0])
GAMUT_IDENTITY = [[0x4000, 0, 0], [0, 0x4000, 0], [0, 0, 0x4000]]


def gamut_matrix(rows):
    return [[fixed(value, 14) for value in row] for row in rows]


def knee_gain_at(knee, peak):
    position, gain, slope = knee
    return sat_u16(gain + ((slope * (peak - position) + 2048) >> 12))


def knee_table(knees):
    # Up to eight knees carry the curve; the rest sit at 0xFFFF with the gain
    # the last one reaches there, so any knee count from 8 to 16 agrees
    if not 1 <= len(knees) <= 8 or knees[0][0] != 0:
        raise ValueError("one to eight knees, the first at 0")
    tail_gain = knee_gain_at(knees[-1], 0xFFFF)
    table = list(knees)
    for index in range(len(knees), KNEES_MAX):
        table.append((0xFFFF, tail_gain, 0x0101 * index))
    return table


def varied_csc(generator, csc, spread=0x180, post=48):
    # Coefficients and offsets with scattered bits, so that every register
    # bit is 0 in some case and 1 in another where it changes the result
    coef, pre, offsets = csc
    coef = [[value + generator.randint(-spread, spread) for value in row] for row in coef]
    pre = [value + generator.randint(-12, 12) for value in pre]
    offsets = [generator.randint(-post, post) for value in offsets]
    return coef, pre, offsets


def varied_gamut(generator, rows=GAMUT_IDENTITY, spread=0x1400):
    return [[min(0x7FFF, max(-0x8000, value + generator.randint(-spread, spread))) for value in row]
            for row in rows]


def varied_knees(generator, low, high):
    # Eight knees spread over the peaks that the case reaches, the last one
    # below the top so that real pixels use its gain and slope
    positions = [0]
    for index in range(1, 8):
        positions.append(low + (high - low) * index // 8 + generator.randint(0, max(1, (high - low) // 24)))
    knees = []
    for index, position in enumerate(positions):
        reach = (positions[index + 1] if index < 7 else high + (high - low) // 4) - position
        gain = generator.randint(0x0A00, 0x1C00)
        limit = min(0x7FFF, (0x0900 * 4096) // max(reach, 1))
        slope = generator.randint(-limit, limit)
        knees.append((position, gain, slope))
    return knees


def plane_writes(plane, csc=RGB_IDENTITY, gamut=GAMUT_IDENTITY, knees=((0, 0x1000, 0),)):
    coef, pre, post = csc
    writes = []
    for i in range(3):
        for j in range(3):
            writes.append((csc_coef_addr(plane, i, j), coef[i][j] & 0xFFFF))
            writes.append((gamut_coef_addr(plane, i, j), gamut[i][j] & 0xFFFF))
        writes.append((csc_pre_addr(plane, i), pre[i] & 0x7FF))
        writes.append((csc_post_addr(plane, i), post[i] & 0x7FF))
    for index, (position, gain, slope) in enumerate(knee_table(knees)):
        writes.append((knee_addr(plane, index), ((gain & 0xFFFF) << 16) | (position & 0xFFFF)))
        writes.append((knee_slope_addr(plane, index), slope & 0xFFFF))
    return writes


def ctrl(out=True, plane0=True, plane1=True, cursor=False, order=0, banks=(0, 0, 0)):
    value = 0
    value |= CTRL_OUT_ENABLE if out else 0
    value |= CTRL_PLANE0_ENABLE if plane0 else 0
    value |= CTRL_PLANE1_ENABLE if plane1 else 0
    value |= CTRL_CURSOR_ENABLE if cursor else 0
    value |= CTRL_PLANE_ORDER if order else 0
    value |= CTRL_P0_EOTF_BANK if banks[0] else 0
    value |= CTRL_P1_EOTF_BANK if banks[1] else 0
    value |= CTRL_OETF_BANK if banks[2] else 0
    return value


def background(red, green, blue):
    return [(REG_BG_RG, (green << 16) | red), (REG_BG_B, blue)]


def cursor_position(x, y):
    return [(REG_CURSOR_POS, ((y & 0x1FFF) << 16) | (x & 0x1FFF))]


def plane_word(alpha, c0, c1, c2):
    return (alpha << 30) | (c2 << 20) | (c1 << 10) | c0


def random_cursor(generator):
    image = []
    for row in range(64):
        texels = []
        for column in range(64):
            alpha = generator.choice((0, 0xFF, 0x80, generator.getrandbits(8)))
            texels.append((alpha << 24) | generator.getrandbits(24))
        image.append(texels)
    return image


def load_set(scenario, curve_set, table_words, keep_all=False):
    for channel in range(3):
        scenario.load_curve(curve_set, channel, table_words[channel], keep_all)


def transfer_set(kind):
    words = curves.transfer_words(curves.transfer_table(kind))
    return [words, words, words]


def output_set(kind, narrow=False):
    words = curves.output_words(curves.output_table(kind, narrow))
    return [words, words, words]


def custom_transfer(points, fill):
    table = [fill(code) for code in range(1024)]
    for code, value in points.items():
        table[code] = value
    words = curves.transfer_words(table)
    return words


def foreign_traffic(scenario):
    # Packets for other nodes and packets already taken pass unchanged
    scenario.foreign(0x3000_0000 | (0x155 << 12) | REG_CTRL, 0x1234_5678)
    scenario.foreign(0x1200_0000 | REG_BG_RG, 0xDEAD_BEEF, gap=1)
    scenario.foreign(0x0400_0000 | REG_BG_B, 0x0000_FFFF)
    scenario.foreign(0xF600_0000 | (0x1FFF << 12) | 0x123, 0xA5A5_5A5A, gap=2)
    for hop in (9, 12, 15):
        scenario.foreign((hop << 28) | (hop << 12) | REG_CTRL, 0x0F0F_0000 | hop)


def checked_writes(scenario, writes):
    # Some writes leave idle cycles between header and data. Knees past the
    # eighth may be unmapped, because the knee count may be as low as 8, so
    # they read back as written or as zero.
    # The first register is written once more at the end, so a write that
    # also lands in another register shows in the read-back.
    for index, (address, value) in enumerate(writes + writes[:1]):
        scenario.write(address, value, gap=(0, 0, 1, 0, 2)[index % 5])
    for address, value in writes:
        scenario.read(address, unmapped_zero=(address & 0xFF) >= 0x30)


def register_walk(scenario):
    # Every readable register takes a value of its own and then its
    # complement, so that each bit is seen at 0 and at 1 and a write that
    # also lands elsewhere shows in the read-back; then the reset values
    addresses = sorted(LAYOUT) + list(REG_CURVE_ADDR)
    for invert in (0, 0xFFFF_FFFF):
        for address in addresses:
            scenario.write(address, ((address * 0x9E37_79B1) & 0xFFFF_FFFF) ^ invert)
        for address in addresses:
            scenario.read(address, unmapped_zero=address >= 0x100 and (address & 0xFF) >= 0x30)
    for address in sorted(LAYOUT):
        scenario.write(address, LAYOUT[address][1])
    for address in REG_CURVE_ADDR:
        scenario.write(address, 0)


def register_map_checks(scenario):
    # Read-only and unmapped addresses, write-only data, address auto-increment
    scenario.read(REG_ID, ID_VALUE)
    scenario.write(REG_ID, 0)
    scenario.write(0x00E, 0xFFFF_FFFF)
    scenario.write(0x3FF, 0x1234_5678)
    scenario.write(0x140, 0x5555_5555)
    for address in (REG_ID, 0x00E, 0x00F, 0x3FF, 0x0FF, 0x140, 0x11F, 0x009, 0x00B, 0x00D):
        scenario.read(address)
    scenario.read(knee_addr(SET_PLANE0, 0))
    scenario.read(REG_FIFO_FREE, 4, 0xFFFF_FFFF)
    for curve_set in range(3):
        scenario.read(REG_CURVE_ADDR[curve_set])


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_stream(scenario):
    # Sustained workload: both planes, cursor and the output curve all busy
    generator = scenario.random
    width, lines = 96, 16
    scenario.power_on()
    scenario.set_cursor_image(random_cursor(generator))
    checked_writes(scenario, plane_writes(SET_PLANE0, varied_csc(generator, ycbcr_matrix("bt709", True)),
                                          varied_gamut(generator), varied_knees(generator, 110, 900)))
    checked_writes(scenario, plane_writes(SET_PLANE1, varied_csc(generator, RGB_IDENTITY),
                                          varied_gamut(generator, gamut_matrix(BT709_TO_BT2020)),
                                          varied_knees(generator, 140, 440)))
    scenario.write_all(background(900, 700, 500) + cursor_position(20, -20))
    load_set(scenario, SET_PLANE0, transfer_set("pq"))
    load_set(scenario, SET_PLANE1, transfer_set("srgb"))
    load_set(scenario, SET_OUTPUT, output_set("pq"))
    scenario.write(REG_CTRL, ctrl(cursor=True, banks=(1, 1, 1)))

    def pixels(x, y):
        luma = 400 + (x * 3 + y * 5) % 160
        first = plane_word(generator.choice((1023, 1023, 0, generator.getrandbits(10))),
                           luma, 512 + generator.randint(-24, 24), 512 + generator.randint(-24, 24))
        second = plane_word(generator.choice((1023, 512, 0, generator.getrandbits(10))),
                            generator.randint(300, 555), generator.randint(300, 555), generator.randint(300, 555))
        return (int(generator.random() < 0.9), first, int(generator.random() < 0.9), second)

    scenario.frame(Frame(width, lines, pixels))
    for index in range(2):
        scenario.frame(Frame(width, lines, pixels))
    scenario.end()


def case_first_frame(scenario):
    # Reset state, a disabled plane loaded during active video, out_enable off then on
    generator = scenario.random
    width, lines = 80, 4
    scenario.power_on()

    def pixels(x, y):
        return (1, plane_word(1023 if x % 3 else generator.getrandbits(10), generator.randint(100, 400),
                              generator.randint(100, 400), generator.randint(100, 400)),
                1, plane_word(generator.choice((1023, 600, 0)), 480 + (x & 63), 530 + (y & 3), 540 + (x & 3)))

    register_walk(scenario)
    checked_writes(scenario, plane_writes(SET_PLANE0))
    checked_writes(scenario, plane_writes(SET_PLANE1, varied_csc(generator, RGB_IDENTITY, post=20),
                                          varied_gamut(generator), varied_knees(generator, 1380, 1450)))
    scenario.write_all(background(3000, 200, 60000))
    load_set(scenario, SET_PLANE0, transfer_set("hlg"))
    load_set(scenario, SET_OUTPUT, output_set("hlg"))
    scenario.write(REG_CTRL, ctrl(out=False, plane1=False, banks=(1, 0, 1)))
    scenario.poll(REG_FIFO_FREE, 4, 0xF)
    register_map_checks(scenario)
    scenario.frame(Frame(width, lines, pixels))

    def load_disabled_plane():
        scenario.clear_refusals()
        load_set(scenario, SET_PLANE1, transfer_set("pq"))
        scenario.check_refusals(0, 0)
        scenario.write(REG_CTRL, ctrl(banks=(1, 1, 1)))

    scenario.frame(Frame(width, 8, pixels), ring_during=load_disabled_plane, strict_wait=True)
    scenario.frame(Frame(width, lines, pixels))
    scenario.set_cursor_image(random_cursor(generator))
    scenario.write_all(cursor_position(width - 40, 1))
    scenario.write(REG_CTRL, ctrl(cursor=True, order=1, banks=(1, 1, 1)))
    scenario.frame(Frame(width, lines, pixels))
    scenario.frame(Frame(width, lines, pixels, junk=True, gaps=lambda x, y: generator.choice((0, 0, 0, 1, 3))))
    scenario.end()


def case_curve_bank(scenario):
    # Bank flips of every curve set, loads refused in active video and at the
    # frame-start freeze, FRAME_COUNT around frame starts
    generator = scenario.random
    width, lines = 96, 6
    scenario.power_on()

    def pixels(x, y):
        region = (x // 12 + y) % 4
        first = plane_word(0 if region == 0 else 1023 if region == 1 else generator.getrandbits(10),
                           generator.randint(64, 940), generator.randint(64, 940), generator.randint(64, 940))
        second = plane_word(generator.choice((0, 1023, 300)), generator.randint(0, 1023),
                            generator.randint(0, 1023), generator.randint(0, 1023))
        return (int(region != 3), first, int(region >= 2), second)

    checked_writes(scenario, plane_writes(SET_PLANE0, varied_csc(generator, ycbcr_matrix("bt2020", True)),
                                          varied_gamut(generator, spread=0x2000),
                                          varied_knees(generator, 100, 6000)))
    checked_writes(scenario, plane_writes(SET_PLANE1, varied_csc(generator, ycbcr_matrix("bt601", False)),
                                          varied_gamut(generator, spread=0x2000),
                                          varied_knees(generator, 200, 50000)))
    scenario.write_all(background(1000, 2000, 3000))
    load_set(scenario, SET_PLANE0, transfer_set("pq"))
    load_set(scenario, SET_PLANE1, transfer_set("hlg"))
    load_set(scenario, SET_OUTPUT, output_set("pq"))
    scenario.write(REG_CTRL, ctrl(banks=(1, 1, 1)))
    foreign_traffic(scenario)
    scenario.frame(Frame(width, lines, pixels))

    # Output words fill the curve FIFO, and the word waiting for the SRAM
    # behind it, while the output curve is read, so the plane word after
    # them is refused until the frame ends. With the FIFO full, the first
    # three quarters of a word are still accepted, in the output set and in
    # the plane set; the address writes of the loads that follow discard them.
    def fill_fifo(words, curve_set, first=0, between=None):
        scenario.write(REG_CURVE_ADDR[SET_OUTPUT], first)
        for word in range(first, first + FIFO_DEPTH + 1):
            for quarter in range(4):
                scenario.write(REG_CURVE_DATA[SET_OUTPUT], (words[word] >> (32 * quarter)) & 0xFFFFFFFF)
            if word == first and between is not None:
                between()
        scenario.write(REG_CURVE_ADDR[curve_set], 0)
        partial = words[first + FIFO_DEPTH + 1]
        for target in (SET_OUTPUT, curve_set):
            for quarter in range(3):
                scenario.write(REG_CURVE_DATA[target], (partial >> (32 * quarter)) & 0xFFFFFFFF, accepted=True)

    def output_load():
        scenario.clear_refusals()
        hlg = output_set("hlg")
        fill_fifo(hlg[0], SET_PLANE0)
        load_set(scenario, SET_PLANE0, transfer_set("srgb"))
        load_set(scenario, SET_OUTPUT, hlg)
        scenario.check_refusals(1)
        scenario.write(REG_CTRL, ctrl(banks=(1, 1, 0)))
        scenario.read(REG_CTRL)

    scenario.frame(Frame(width, lines, pixels), ring_during=output_load)

    # The first output word waits for its SRAM while a plane 1 word comes to
    # the head of the FIFO, and the two sets have different banks active.
    # Word 79 holds the red background of 1000.
    def plane1_word():
        first_word = transfer_set("srgb")[0][0]
        scenario.write(REG_CURVE_ADDR[SET_PLANE1], 0)
        for quarter in range(4):
            scenario.write(REG_CURVE_DATA[SET_PLANE1], (first_word >> (32 * quarter)) & 0xFFFFFFFF)

    def plane0_load():
        scenario.clear_refusals()
        fill_fifo(output_set("pq")[0], SET_PLANE1, first=79, between=plane1_word)
        load_set(scenario, SET_PLANE1, transfer_set("srgb"))
        scenario.check_refusals(1)
        scenario.write(REG_CTRL, ctrl(banks=(0, 1, 0)))
        scenario.write(REG_BG_B, 0x0400)
        foreign_traffic(scenario)

    # Writes across the freeze: the race, then curve words of a set whose bank
    # stays put at this frame start, shown in the last frame
    def freeze_traffic():
        scenario.race(REG_BG_B, 0x9000, 0x0400, 0x2000, probe=0x119)
        load_set(scenario, SET_OUTPUT, output_set("srgb"))

    scenario.frame(Frame(width, lines, pixels), ring_during=plane0_load, straddle=freeze_traffic)
    scenario.poll(REG_FIFO_FREE, 4, 0xF)
    for curve_set in range(3):
        scenario.read(REG_CURVE_ADDR[curve_set])
    scenario.write(REG_CTRL, ctrl(order=1, banks=(0, 0, 0)))
    scenario.frame(Frame(width, lines, pixels))
    # Plane 1 curve words written back to back across a frame start, into the
    # bank that stays hidden there, then shown
    def words_across():
        load_set(scenario, SET_PLANE1, transfer_set("pq"))

    scenario.frame(Frame(width, lines, pixels), straddle=words_across)
    scenario.write(REG_CTRL, ctrl(order=1, banks=(0, 1, 0)))
    scenario.frame(Frame(width, lines, pixels))
    # Races on registers of both planes and on the background, each with a
    # probe of an unmapped or read-only address next to a mapped range. Two
    # or three idle clocks before a race move the freeze by one packet, so
    # that it meets the probe rather than the race write.
    races = ((2, REG_BG_B, 0x0100, 0x21C),
             (3, csc_post_addr(SET_PLANE0, 1), 0x7C3, 0x010),
             (2, gamut_coef_addr(SET_PLANE1, 1, 1), 0x3A5C, 0x140),
             (3, knee_addr(SET_PLANE0, 3), 0x1234_0390, 0x11F),
             (0, csc_coef_addr(SET_PLANE1, 2, 0), 0x0F3F, 0x0FF),
             (1, REG_BG_B, 0x7000, 0x003))
    for phase, address, value, probe in races:
        previous = scenario.ring_side.read(address)
        final = value ^ 0x0100

        def race_again(phase=phase, address=address, value=value, previous=previous, final=final, probe=probe):
            scenario.race(address, value, previous, final, phase, probe)

        scenario.frame(Frame(width, lines, pixels), straddle=race_again)
    scenario.write(REG_CTRL, ctrl(order=1, banks=(0, 1, 1)))
    scenario.frame(Frame(width, lines, pixels, line_gap=20))
    scenario.end()


def case_pq_tone(scenario):
    # PQ codes near black and white, tone-map knees and saturation; settings
    # written before a frame take effect in the frame after it
    generator = scenario.random
    width, lines = 64, 4
    scenario.power_on()
    plane0_points = {0: 0, 1: 1, 2: 7, 3: 33, 4: 6, 5: 65535, 6: 64, 7: 100, 8: 1000, 9: 10000,
                     10: 30000, 11: 65534, 12: 2, 13: 3, 14: 65, 15: 64512, 16: 1040}
    plane0_words = custom_transfer(plane0_points, lambda code: code * 64)
    knees = [(0, 0x1000, 0), (1000, 0x1400, 0x0800), (8000, 0x2000, -0x0180), (20000, 0x0C00, -0x0040),
             (32768, 0x1000, -256), (40000, 0x3000, -0x4000), (50000, 0x0000, 0x7FFF), (60000, 0xFFFF, 0x7FFF)]
    positions = {0, 1, 100, 32767, 32768, 65534, 65535, 59999, 45000}
    for position, gain, slope in knees[1:]:
        positions |= {position - 1, position, position + 1}
    positions = sorted(positions)
    plane1_words = custom_transfer({code: value for code, value in enumerate(positions)}, lambda code: code * 64)
    first_codes = sorted(plane0_points)
    second_codes = list(range(len(positions)))

    def pixels(x, y):
        index = y * width + x
        if index % 2 == 0:
            code = first_codes[(index // 2) % len(first_codes)]
            other = first_codes[(index // 7) % len(first_codes)]
            channels = (code, code, other) if index % 4 else (code, other, code)
            return (1, plane_word(1023, *channels), 0, 0)
        code = second_codes[(index // 2) % len(second_codes)]
        low = generator.randint(0, code)
        channels = ((code, low, 0), (low, code, 0), (0, low, code))[index % 3]
        return (0, 0, 1, plane_word(1023, *channels))

    checked_writes(scenario, plane_writes(SET_PLANE0, gamut=varied_gamut(generator, spread=0x0800)))
    checked_writes(scenario, plane_writes(SET_PLANE1, knees=knees))
    scenario.write_all(background(0, 0, 0))
    for channel in range(3):
        scenario.load_curve(SET_PLANE0, channel, plane0_words)
        scenario.load_curve(SET_PLANE1, channel, plane1_words)
    load_set(scenario, SET_OUTPUT, output_set("pq"))
    scenario.write(REG_CTRL, ctrl(banks=(1, 1, 1)))
    scenario.frame(Frame(width, 2, lambda x, y: (0, 0, 0, 0)))

    # Output curve whose last segment overshoots white and whose segment at
    # 1024 falls below zero, and a gamut matrix that saturates both ways
    overshoot = curves.output_table("pq")
    overshoot[511] = (0x1000, 0xFFC0)
    overshoot[320] = (-0x2000, 0x0100)
    overshoot_words = curves.output_words(overshoot)
    for channel in range(3):
        scenario.load_curve(SET_OUTPUT, channel, overshoot_words)
    scenario.write_all(plane_writes(SET_PLANE1, gamut=[[0x4000, -0x2000, 0], [0, 0x6000, 0], [0x7FFF, 0x7FFF, 0x7FFF]],
                                    knees=knees))
    scenario.write(REG_CTRL, ctrl(banks=(1, 1, 0)))
    scenario.frame(Frame(width, lines, pixels))

    scenario.write_all(plane_writes(SET_PLANE0, ycbcr_matrix("bt2020", True)))
    scenario.frame(Frame(width, lines, pixels))
    scenario.frame(Frame(width, lines, lambda x, y: (1, plane_word(1023, *[generator.choice((0, 15, 1023))
                                                                           for c in range(3)]), 0, 0)))
    scenario.end()


def check_pq_output():
    # Through the model's interpolation the PQ output curve stays within one
    # code of the exact curve at every input; black leaves as 0 and the first
    # step (0.15 cd/m2) as 76
    memory = CurveMemory()
    for word, data in enumerate(curves.output_words(curves.output_table("pq"))):
        memory.write(SET_OUTPUT, 0, 0, word, data, 0)
    worst = 0.0
    for value in range(65536):
        exact = curves.linear_to_code("pq", value)
        worst = max(worst, abs(output_code(memory, 0, 0, value) - exact))
    if worst > 1.0:
        raise SystemExit("PQ output curve is %.3f codes from the exact curve" % worst)
    if output_code(memory, 0, 0, 0) != 0 or output_code(memory, 0, 0, 1) != 76:
        raise SystemExit("PQ black or first step is wrong")
    report = ["PQ output curve within %.3f codes of the exact curve" % worst]
    for value in (1, 6, 7, 33):
        report.append("%5.3f cd/m2 (linear %d) leaves as code %d, exact %.2f" % (
            value * curves.PEAK_NITS / curves.FULL_SCALE, value, output_code(memory, 0, 0, value),
            curves.linear_to_code("pq", value)))
    return report


def case_cursor(scenario):
    # Cursor at every edge, rewrites at the earliest allowed cycle, staging rules
    generator = scenario.random
    width, lines = 80, 20
    scenario.power_on()
    scenario.set_cursor_image(random_cursor(generator))

    def pixels(x, y):
        return (int((x + y) % 5 != 0), plane_word(1023, 200 + x * 3, 300 + y * 20, 600), 0, 0)

    csc = varied_csc(generator, RGB_IDENTITY, spread=0x80, post=20)
    checked_writes(scenario, plane_writes(SET_PLANE0, csc, varied_gamut(generator, spread=0x0C00),
                                          varied_knees(generator, 39500, 40700)))
    scenario.write_all(background(2000, 2000, 2000))
    linear = [curves.transfer_words(curves.transfer_table("linear"))] * 3
    load_set(scenario, SET_PLANE0, linear)
    load_set(scenario, SET_OUTPUT, output_set("srgb"))
    scenario.write_all(cursor_position(width - 64, 0))
    scenario.write(REG_CTRL, ctrl(plane1=False, cursor=True, banks=(1, 0, 1)))
    scenario.frame(Frame(width, lines, pixels))
    for x, y in ((width - 64, 0), (width - 20, 3), (-40, -30), (-63, 10), (5, lines - 3), (width - 1, -63),
                 (width, 0), (10, lines), (30, -44)):
        scenario.write_all(cursor_position(x, y))
        scenario.frame(Frame(width, lines, pixels))

    # Tall rasters, so that the top and bottom cursor edges fall on lines
    # at and beyond 32 and 64; a position becomes active one frame after its
    # write, so the last frame shows the last position
    def tall_pixels(x, y):
        return pixels(x, y % lines)

    for x, y in ((12, 20), (-30, -40), (width - 50, 40), (0, 0)):
        scenario.write_all(cursor_position(x, y))
        scenario.frame(Frame(width, 72, tall_pixels))

    # Rows 0 to 7 go into the slots, then with the cursor off screen word 1 of
    # slot 2 gets beats out of order (dropped) and word 4 of slot 3 is left
    # for word 4 of slot 5 (written); the next frame shows all three
    bad_data = [generator.getrandbits(64) for beat in range(4)]
    scenario.write_all(cursor_position(0, 0))
    scenario.frame(Frame(width, lines, pixels))
    scenario.write_all(cursor_position(0, 200))
    scenario.frame(Frame(width, 8, pixels))
    extra = [(0, (2 << 5) | (1 << 2) | 0, bad_data[0]), (1, (2 << 5) | (1 << 2) | 2, bad_data[2]),
             (2, (2 << 5) | (1 << 2) | 3, bad_data[3]),
             (4, (3 << 5) | (4 << 2) | 0, bad_data[0]), (5, (3 << 5) | (4 << 2) | 1, bad_data[1]),
             (6, (5 << 5) | (4 << 2) | 0, bad_data[1]), (7, (5 << 5) | (4 << 2) | 1, bad_data[2]),
             (9, (5 << 5) | (4 << 2) | 2, bad_data[3]), (10, (5 << 5) | (4 << 2) | 3, bad_data[0])]
    scenario.write_all(cursor_position(0, 0))
    scenario.frame(Frame(width, 4, pixels), extra_beats=[(offset + 8, address, data)
                                                       for offset, address, data in extra])
    scenario.frame(Frame(width, 8, pixels))

    # New contents for slots 4 to 7 while rows 0 to 3 are shown, one word
    # every five clocks, so that words complete in every phase of the reads
    # and some wait for a free cycle; the next frame shows them
    fresh = []
    for word in range(32):
        address = ((4 + word // 8) << 5) | ((word % 8) << 2)
        for beat in range(4):
            fresh.append((10 + 5 * word + beat, address | beat, generator.getrandbits(64)))
    scenario.frame(Frame(width, 4, pixels), extra_beats=fresh)
    scenario.frame(Frame(width, 8, pixels))

    # Beats 0 and 1 of word 3 of slot 6 before a pixel reset and beats 2 and
    # 3 after it are dropped
    straddle = [(width * 2 - 2, (6 << 5) | (3 << 2) | 0, bad_data[0]),
                (width * 2 - 1, (6 << 5) | (3 << 2) | 1, bad_data[1])]
    scenario.frame(Frame(width, 8, pixels), reset=(width * 2, 1), extra_beats=straddle)
    scenario.after_reset(beats=[(0, (6 << 5) | (3 << 2) | 2, bad_data[2]), (1, (6 << 5) | (3 << 2) | 3, bad_data[3])])
    scenario.frame(Frame(width, 8, pixels))
    scenario.end()
    if scenario.exact_rewrites == 0:
        raise SystemExit("no cursor slot rewrite at the earliest allowed cycle")


def case_resets(scenario):
    # Each reset alone in mid-traffic, one-clock pulses, first-cycle accesses
    generator = scenario.random
    width, lines = 96, 6
    scenario.power_on()
    scenario.set_cursor_image(random_cursor(generator))

    def pixels(x, y):
        return (1, plane_word(generator.choice((1023, 0, 700)), generator.randint(100, 900),
                              generator.randint(100, 900), generator.randint(100, 900)),
                int(x % 4 == 0), plane_word(512, 600, 500, 400))

    plane0 = plane_writes(SET_PLANE0, varied_csc(generator, RGB_IDENTITY), varied_gamut(generator),
                          varied_knees(generator, 20, 1000))
    plane1 = plane_writes(SET_PLANE1, varied_csc(generator, RGB_IDENTITY), varied_gamut(generator),
                          varied_knees(generator, 400, 800))
    checked_writes(scenario, plane0)
    checked_writes(scenario, plane1)
    scenario.write_all(background(4000, 100, 900) + cursor_position(10, 0))
    load_set(scenario, SET_PLANE0, transfer_set("srgb"))
    load_set(scenario, SET_PLANE1, transfer_set("srgb"))
    load_set(scenario, SET_OUTPUT, output_set("srgb"))
    scenario.write(REG_CTRL, ctrl(cursor=True, banks=(1, 1, 1)))
    scenario.frame(Frame(width, lines, pixels))
    scenario.frame(Frame(width, lines, pixels))

    # Pixel reset pulse of one clock while output curve words queue
    def queued_load():
        scenario.clear_refusals()
        load_set(scenario, SET_OUTPUT, output_set("hlg", narrow=True))

    scenario.frame(Frame(width, 12, pixels), ring_during=queued_load, reset=(500, 1), require_refusal=True)
    scenario.after_reset(cursor_probe=(1, 1))
    scenario.write(REG_CTRL, ctrl(cursor=True, banks=(1, 1, 0)))
    scenario.frame(Frame(width, lines, pixels))
    scenario.frame(Frame(width, lines, pixels))

    # Pixel reset of five clocks; the next frame starts in the first cycle
    # after it, before the copy ends
    scenario.write_all(background(20000, 3000, 700))
    scenario.write(REG_CTRL, ctrl(cursor=False, banks=(1, 1, 0)))
    scenario.frame(Frame(width, lines, pixels))
    # Long packets repeat stored values across the reset, so the copy after it
    # waits for a packet boundary and the first outputs stay forced to zero
    def long_packets():
        for repeat in range(8):
            scenario.write(REG_BG_B, 700, gap=30)

    scenario.frame(Frame(width, lines, pixels), reset=(200, 5), ring_during=long_packets)
    scenario.after_reset(probe=False, idle=0)
    scenario.frame(Frame(width, 4, lambda x, y: (0, 0, 0, 0)), settling=True)
    scenario.write(REG_CTRL, ctrl(cursor=True, banks=(1, 1, 0)))
    scenario.frame(Frame(width, lines, pixels))

    # Pixel reset of 300 clocks: STATUS shows it, and curve writes are refused
    # until it ends, then land in the hidden bank
    def refused_in_reset():
        scenario.poll(REG_STATUS, 0x1, 0x1)
        scenario.clear_refusals()
        scenario.load_curve(SET_PLANE1, 0, transfer_set("pq")[0], keep_all=True)
        scenario.check_refusals(1)

    scenario.frame(Frame(width, lines, pixels), reset=(100, 300), ring_during=refused_in_reset)
    scenario.after_reset()
    scenario.status_check()
    scenario.frame(Frame(width, lines, pixels))

    # Ring reset pulse of one clock; reset values become active at the next
    # frame start, then the settings come back
    def ring_pulse():
        scenario.write_all(background(20000, 3000, 700))
        scenario.ring_reset(1, REG_BG_RG, 0x1234)
        scenario.read(REG_CTRL, 0)

    scenario.frame(Frame(width, lines, pixels), ring_during=ring_pulse)
    scenario.frame(Frame(width, lines, pixels))
    writes = plane0 + plane1
    scenario.write_all(writes + background(4000, 100, 900) + cursor_position(10, 0))
    load_set(scenario, SET_PLANE0, transfer_set("srgb"))
    load_set(scenario, SET_PLANE1, transfer_set("srgb"))
    load_set(scenario, SET_OUTPUT, output_set("srgb"))
    scenario.write(REG_CTRL, ctrl(cursor=True, banks=(1, 1, 1)))
    scenario.frame(Frame(width, lines, pixels))

    # Ring reset of four clocks
    def ring_hold():
        scenario.ring_reset(4, REG_CTRL, 0)
        scenario.write_all(writes + background(4000, 100, 900) + cursor_position(10, 0))
        load_set(scenario, SET_PLANE0, transfer_set("pq"))
        load_set(scenario, SET_PLANE1, transfer_set("hlg"))
        load_set(scenario, SET_OUTPUT, output_set("srgb"))
        scenario.write(REG_CTRL, ctrl(cursor=True, banks=(0, 0, 0)))

    scenario.frame(Frame(width, lines, pixels), ring_during=ring_hold)
    scenario.frame(Frame(width, lines, pixels))
    scenario.end()


def case_write_refused(scenario):
    # STATUS bit 3 of revision 2 for each refusal cause, its clearing write,
    # both resets and the first ring clock after each, and the new ID
    generator = scenario.random
    width, lines = 64, 4
    scenario.power_on()
    scenario.read(REG_ID, ID_VALUE)
    scenario.status_read(False)

    def pixels(x, y):
        return (1, plane_word(generator.choice((1023, 1023, 0, 600)), 200 + 24 * (x % 5), 300 + 8 * y,
                              generator.choice((380, 420))), 0, 0)

    blue = 700
    settings = background(3000, 1500, blue) + [(REG_CTRL, ctrl(plane1=False, banks=(1, 0, 1)))]
    linear = [curves.transfer_words(curves.transfer_table("linear"))] * 3
    load_set(scenario, SET_PLANE0, linear)
    load_set(scenario, SET_OUTPUT, output_set("srgb"))
    scenario.write_all(settings)
    scenario.frame(Frame(width, lines, pixels))
    scenario.frame(Frame(width, lines, pixels))

    # Clearing writes with bit 3 at 1 and at 0, and reads, leave it at 0
    scenario.read(REG_STATUS, 0, 0)
    scenario.clear_refused()
    scenario.status_read(False)
    scenario.clear_refused(0xFFFF_FFF7)
    scenario.status_read(False)
    scenario.status_read(False)

    # Settings write refused by the frame-start freeze, with a clearing write
    # to STATUS after each accepted attempt. Reads, writes of bit 3 to other
    # read-only and unmapped addresses whose low bits match STATUS, and a
    # write to STATUS with bit 3 at 0 leave the bit set, and the clearing
    # write is acknowledged.
    def freeze_settings():
        scenario.until_refused(REG_BG_B, blue, probe=True)
        for repeat in range(3):
            scenario.status_read(True)
        for address in (REG_ID, REG_FRAME_COUNT, 0x011, 0x0F1, 0x301, 0xFF1):
            scenario.write(address, STATUS_WRITE_REFUSED, accepted=True)
        scenario.status_read(True)
        scenario.clear_refused(0xFFFF_FFF7)
        scenario.status_read(True)
        scenario.clear_refused()
        scenario.status_read(False)
        scenario.status_read(False)

    scenario.frame(Frame(width, lines, pixels), straddle=freeze_settings)

    # Curve write refused by the freeze. The master rules let a clearing write
    # follow a refusal only once the refused write has been repeated and
    # taken, so the clearing write comes right after the taken repeat and
    # leaves the bit at 0.
    def freeze_curve():
        scenario.until_refused(REG_CURVE_ADDR[SET_PLANE1], 0)
        scenario.clear_refused()
        scenario.status_read(False)

    scenario.frame(Frame(width, lines, pixels), straddle=freeze_curve)

    # CURVE_DATA that completes a word while CURVE_FIFO_FREE is 0: five
    # output words fill the FIFO and the SRAM write behind it in active video.
    # They start 40 clocks into the frame, once the first positions read the
    # output curve, so that none of them is written at once.
    def fifo_full():
        words = output_set("hlg")[0]
        scenario.wait_pixel(scenario.pixel_signal(len(scenario.cycles) + 40))
        scenario.clear_refusals()
        scenario.write(REG_CURVE_ADDR[SET_OUTPUT], 0)
        for word in range(FIFO_DEPTH + 1):
            for quarter in range(4):
                scenario.write(REG_CURVE_DATA[SET_OUTPUT], (words[word] >> (32 * quarter)) & 0xFFFF_FFFF)
        scenario.poll(REG_FIFO_FREE, 0, 0xF)
        quarters = [(words[FIFO_DEPTH + 1] >> (32 * quarter)) & 0xFFFF_FFFF for quarter in range(4)]
        for quarter in range(3):
            scenario.write(REG_CURVE_DATA[SET_OUTPUT], quarters[quarter], accepted=True)
        scenario.refused_write(REG_CURVE_DATA[SET_OUTPUT], quarters[3])
        scenario.status_read(True, 0, STATUS_PIXEL_RESET | STATUS_COPY)
        scenario.write(REG_CURVE_DATA[SET_OUTPUT], quarters[3])
        scenario.check_refusals(1)

    scenario.frame(Frame(width, 10, pixels), ring_during=fifo_full)
    scenario.frame(Frame(width, lines, pixels))

    # Curve write refused while STATUS bit 0 shows the pixel reset. A refusal
    # and a clearing write can never fall in one ring clock at this node,
    # because a clock carries one word, and a refusal is taken at a header and
    # a clearing write at a data word. The nearest sequences are tested both
    # ways round instead. First the refused header comes in the clock right
    # after the clearing write's data word, and the bit reads 1. Then the
    # refusal comes first. The master may send the clearing write only after
    # the refused write has been repeated and taken, so the clearing write
    # follows that repeat at once, after the reset-exit copy, and the bit
    # reads 0.
    def reset_refusal():
        scenario.poll(REG_STATUS, STATUS_PIXEL_RESET, STATUS_PIXEL_RESET)
        scenario.status_read(True, STATUS_PIXEL_RESET, STATUS_PIXEL_RESET)
        scenario.clear_refused()
        scenario.refused_write(REG_CURVE_ADDR[SET_PLANE1], 0)
        scenario.status_read(True)
        scenario.release_pixel_reset()
        scenario.write(REG_CURVE_ADDR[SET_PLANE1], 0)
        scenario.clear_refused()
        scenario.status_read(False)

    scenario.frame(Frame(width, lines, pixels), reset=(100, 20), ring_during=reset_refusal, hold_reset=True)
    scenario.after_reset()
    scenario.frame(Frame(width, lines, pixels))

    # Curve write in the first ring clock after rst_pix_n rises is refused.
    # The reset alone, and reads of registers whose writes it refuses, left
    # the bit at 0.
    def first_write():
        scenario.poll(REG_STATUS, STATUS_PIXEL_RESET, STATUS_PIXEL_RESET)
        for address in (REG_CURVE_ADDR[SET_PLANE1], REG_CURVE_DATA[SET_PLANE1], REG_BG_B):
            scenario.read(address)
        scenario.status_read(False, STATUS_PIXEL_RESET, STATUS_PIXEL_RESET)
        scenario.release_pixel_reset()
        scenario.refused_write(REG_CURVE_ADDR[SET_PLANE1], 0)
        scenario.status_read(True)
        scenario.write(REG_CURVE_ADDR[SET_PLANE1], 0)

    scenario.frame(Frame(width, lines, pixels), reset=(130, 8), ring_during=first_write, hold_reset=True)
    scenario.after_reset()
    scenario.frame(Frame(width, lines, pixels))

    # STATUS read in the first ring clock after rst_pix_n rises; a pixel reset
    # with no refused write leaves the bit set
    def first_read():
        scenario.poll(REG_STATUS, STATUS_PIXEL_RESET, STATUS_PIXEL_RESET)
        scenario.release_pixel_reset()
        scenario.status_read(True)

    scenario.frame(Frame(width, lines, pixels), reset=(30, 1), ring_during=first_read, hold_reset=True)
    scenario.after_reset()
    scenario.status_read(True, STATUS_FIRST_COPY, STATUS_FIRST_COPY | STATUS_PIXEL_RESET)
    scenario.clear_refused()
    scenario.status_read(False)
    scenario.frame(Frame(width, lines, pixels))

    # Settings write refused by the reset-exit copy; settings writes are
    # taken during the reset itself, so only the copy refuses this one
    def copy_refusal():
        scenario.poll(REG_STATUS, STATUS_PIXEL_RESET, STATUS_PIXEL_RESET)
        scenario.status_read(False, STATUS_PIXEL_RESET, STATUS_PIXEL_RESET)
        scenario.release_pixel_reset()
        scenario.until_refused(REG_BG_B, blue)
        scenario.clear_refused()
        scenario.status_read(False)

    scenario.frame(Frame(width, lines, pixels), reset=(50, 4), ring_during=copy_refusal, hold_reset=True)
    scenario.after_reset()
    scenario.frame(Frame(width, lines, pixels))

    # Pixel reset alone with curve and settings writes in flight across both
    # synchronized edges and the reset-exit copy. STATUS is read after every
    # attempt, so the bit is held against each refused and each taken write,
    # and cleared after each write that needed repeating. The settings writes
    # repeat the stored value, so the copy takes the same value whenever they
    # land. Four phases of the traffic against the reset edges.
    for cut, low, gap in ((60, 150, 0), (90, 40, 1), (45, 97, 2), (70, 13, 0)):
        def watched_traffic(gap=gap):
            scenario.clear_refusals()
            scenario.write(REG_CURVE_ADDR[SET_PLANE1], 0, watched=True)
            for word in range(6):
                for quarter in range(4):
                    scenario.write(REG_CURVE_DATA[SET_PLANE1], generator.getrandbits(32), gap, watched=True)
                    scenario.write(REG_BG_B, blue, gap, watched=True)
            scenario.check_refusals(1, anywhere=True)
            scenario.status_read(False)

        scenario.frame(Frame(width, lines, pixels), reset=(cut, low), ring_during=watched_traffic)
        scenario.after_reset()
        scenario.frame(Frame(width, lines, pixels))

    # Ring reset alone in mid-traffic clears the bit, with a STATUS read as
    # the first access after it; then again with a clearing write first
    for first in (RESET_READ_STATUS, RESET_CLEAR_STATUS):
        scenario.frame(Frame(width, lines, pixels),
                       straddle=lambda: scenario.until_refused(REG_BG_B, scenario.ring_side.read(REG_BG_B)))

        def ring_pulse(first=first):
            scenario.status_read(True)
            scenario.ring_reset(1 if first == RESET_READ_STATUS else 4, REG_BG_RG, 0x1234, first)
            scenario.status_read(False)
            scenario.read(REG_ID, ID_VALUE)

        scenario.frame(Frame(width, lines, pixels), ring_during=ring_pulse)

    # Settings back; the curves stayed in the SRAMs
    scenario.write_all(settings)
    scenario.frame(Frame(width, lines, pixels))
    scenario.frame(Frame(width, lines, pixels))
    scenario.end()


def case_settings_sweep(scenario):
    # Every bit of every setting at 0 and at 1 in frames that show it. Each
    # frame draws the plane settings, the background and the cursor position
    # afresh, and the frame after it streams them through linear curves.
    generator = scenario.random
    width, lines, frames = 32, 4, 16
    scenario.power_on()
    scenario.set_cursor_image(random_cursor(generator))
    linear = [curves.transfer_words(curves.transfer_table("linear"))] * 3
    load_set(scenario, SET_PLANE0, linear)
    load_set(scenario, SET_PLANE1, linear)
    load_set(scenario, SET_OUTPUT, output_set("linear"))

    def signed_value(limit):
        return generator.randint(-limit, limit)

    # Knee positions are sorted, and the frame spreads them over the whole
    # range, towards black, or over a band of 2,048 whose top five bits are
    # drawn and then inverted in the next band frame, so that every knee's
    # position takes both values of those bits. In two frames of three a
    # knee's gain is bounded by the top of its segment, so that its pixels do
    # not all saturate. In the third the top three bits of its gain invert
    # those of its previous such gain. The slope moves the gain by at most 0.5
    # over the segment.
    band = [0, 0]
    full_gain = [[0] * (KNEES_MAX // 2) for plane in range(2)]

    def knee_draw(plane, frame):
        spread = frame % 4
        if spread == 2:
            band[plane] = generator.getrandbits(5) << 11
        elif spread == 3:
            band[plane] ^= 0xF800
        positions = {0}
        while len(positions) < KNEES_MAX // 2:
            if spread == 0:
                positions.add(generator.randint(1, 0xFFFF))
            elif spread == 1:
                positions.add(min(0xFFFF, int(2.0 ** generator.uniform(8.0, 16.0))))
            else:
                positions.add(generator.randint(max(band[plane], 1), band[plane] + 0x7FF))
        positions = sorted(positions)
        knees = []
        for index, position in enumerate(positions):
            top = positions[index + 1] if index + 1 < len(positions) else 0x10000
            if (index + frame) % 3 == 0:
                gain = (~full_gain[plane][index] & 0xE000) | generator.getrandbits(13)
                full_gain[plane][index] = gain
            else:
                gain = generator.randint(0, min(0xFFFF, 0x18000 * 0x1000 // top))
            limit = min(0x7FFF, 0x0800 * 0x1000 // (top - position))
            knees.append((position, gain, signed_value(limit)))
        return knees

    def plane_draw(plane, frame):
        coef = [[signed_value(0x1C00) for column in range(3)] for row in range(3)]
        pre = [signed_value(1023) for column in range(3)]
        post = [signed_value(1023) for row in range(3)]
        gamut = [[signed_value(0x5000) for column in range(3)] for row in range(3)]
        return (coef, pre, post), gamut, knee_draw(plane, frame)

    # Most pixels are found by inverting the plane's matrix, so that their
    # converted codes spread over the whole range instead of clamping
    def inverse(coef):
        matrix = [[value / 4096.0 for value in row] for row in coef]
        cofactor = [[matrix[(row + 1) % 3][(column + 1) % 3] * matrix[(row + 2) % 3][(column + 2) % 3]
                     - matrix[(row + 1) % 3][(column + 2) % 3] * matrix[(row + 2) % 3][(column + 1) % 3]
                     for column in range(3)] for row in range(3)]
        determinant = sum(matrix[0][column] * cofactor[0][column] for column in range(3))
        if abs(determinant) < 0.05:
            return None
        return [[cofactor[column][row] / determinant for column in range(3)] for row in range(3)]

    def plane_pixel(csc):
        alpha = generator.choice((1023, 0, generator.getrandbits(10), generator.getrandbits(10)))
        coef, pre, post = csc
        solved = inverse(coef)
        if solved is not None and generator.random() < 0.875:
            target = [generator.randint(0, 1023) - post[row] for row in range(3)]
            components = [int(round(sum(solved[column][row] * target[row] for row in range(3)))) + pre[column]
                          for column in range(3)]
            if all(0 <= value <= 1023 for value in components):
                return plane_word(alpha, *components)
        return plane_word(alpha, *[generator.getrandbits(10) for column in range(3)])

    showing = [RGB_IDENTITY, RGB_IDENTITY]

    def pixels(x, y):
        return (int(generator.random() < 0.9), plane_pixel(showing[0]),
                int(generator.random() < 0.9), plane_pixel(showing[1]))

    # Settings written before a frame stream in the frame after it. Each
    # plane is disabled in one frame while its pixels stream, and the cursor
    # stands at negative and positive positions in turn.
    for frame in range(frames):
        drawn = [plane_draw(plane, frame + plane) for plane in (SET_PLANE0, SET_PLANE1)]
        for plane in (SET_PLANE0, SET_PLANE1):
            scenario.write_all(plane_writes(plane, *drawn[plane]))
        if frame % 2:
            cursor = cursor_position(generator.randint(-63, -1), generator.randint(-63, -1))
        else:
            cursor = cursor_position(generator.randint(0, width - 1), generator.randint(0, lines - 1))
        scenario.write_all(background(*[generator.getrandbits(16) for channel in range(3)]) + cursor)
        scenario.write(REG_CTRL, ctrl(plane0=frame != 1, plane1=frame != 4, cursor=bool(generator.getrandbits(1)),
                                      order=generator.getrandbits(1), banks=(1, 1, 1)))
        scenario.frame(Frame(width, lines, pixels))
        showing = [drawn[plane][0] for plane in (SET_PLANE0, SET_PLANE1)]
    scenario.frame(Frame(width, lines, pixels))
    scenario.end()


def case_plane_off(scenario, pixel_ns, routes):
    # Plane 0 disabled by a copy that loads in the middle of line 1, with
    # valid plane 0 pixels in every stage, then transparent in every later
    # frame. One route is a ring reset across a frame start, whose held copy
    # loads the reset values, and software then writes CTRL with plane 0 off.
    # The other is a CTRL write with plane 0 off whose data word comes long
    # after its header, so that the copy waits for it. Lines have no gaps, and
    # frames are 128 clocks apart.
    generator = scenario.random
    scenario.ring_period = (RING_NS / max(pixel_ns), RING_NS / min(pixel_ns))
    scenario.power_on()

    def pixels(x, y):
        return (1, plane_word(1023, generator.randint(300, 600), generator.randint(300, 600),
                              generator.randint(300, 600)),
                generator.getrandbits(1), plane_word(generator.choice((1023, 700, 300, generator.getrandbits(10))),
                                                     generator.randint(400, 700), generator.randint(400, 700),
                                                     generator.randint(400, 700)))

    # The post-offsets stay 0, so that the check of the setting coverage
    # still fails on the cases without settings_sweep's writes to them
    plane0 = plane_writes(SET_PLANE0, varied_csc(generator, RGB_IDENTITY, post=0), varied_gamut(generator),
                          varied_knees(generator, 200, 2000))
    plane1 = plane_writes(SET_PLANE1, varied_csc(generator, RGB_IDENTITY, post=0), varied_gamut(generator),
                          varied_knees(generator, 200, 2000))
    settings = plane0 + plane1 + background(3000, 6000, 9000)
    shown = ctrl(banks=(1, 1, 1))
    hidden = ctrl(plane0=False, banks=(1, 1, 1))
    scenario.write_all(settings)
    load_set(scenario, SET_PLANE0, transfer_set("srgb"))
    load_set(scenario, SET_PLANE1, transfer_set("pq"))
    load_set(scenario, SET_OUTPUT, output_set("srgb"))
    scenario.write(REG_CTRL, shown)
    scenario.poll(REG_FIFO_FREE, FIFO_DEPTH, 0xF)
    scenario.frame(Frame(64, 2, pixels))

    for route, width, hold in routes:
        # Settings written and plane 0 shown from the next frame start
        scenario.write_all(settings)
        scenario.write(REG_CTRL, shown)
        scenario.frame(Frame(width, 4, pixels))
        if route == "reset":
            # rst_ring_n low from before the frame start into line 1 of the
            # next frame, with the ring idle
            scenario.frame(Frame(width, 4, pixels), held=lambda: scenario.spanning_ring_reset(1, hold))
            scenario.write(REG_CTRL, hidden)
        else:
            # Header taken before the freeze, data word in the next frame
            scenario.frame(Frame(width, 4, pixels), held=lambda: scenario.late_data_word(REG_CTRL, hidden, hold))
        for index in range(4):
            scenario.frame(Frame(width, 4, pixels))
    scenario.end()


def case_ring_reset_values(scenario):
    # A ring reset after every setting has been written away from its reset
    # value. The ring-side copies then read back their reset values, and the
    # frame after the next copy shows the reset values with only CTRL
    # written. The frame after it also has the knee positions and gains
    # written, so that each knee's segment shows its slope at the reset value.
    generator = scenario.random
    width, lines = 96, 4
    scenario.power_on()
    scenario.set_cursor_image(random_cursor(generator))

    def pixels(x, y):
        return (int(generator.random() < 0.9),
                plane_word(generator.choice((1023, 1023, 0, generator.getrandbits(10))),
                           *[generator.getrandbits(10) for channel in range(3)]),
                int(generator.random() < 0.9),
                plane_word(generator.choice((1023, 0, generator.getrandbits(10), generator.getrandbits(10))),
                           *[generator.getrandbits(10) for channel in range(3)]))

    def away(value, reset, draw):
        while value == reset:
            value = draw()
        return value

    # Settings before the reset, none at its reset value. The post-offsets
    # stay between 1 and 15, so that the check of the setting coverage still
    # fails on the cases without settings_sweep's writes to them.
    def plane_before(plane):
        coef, pre, post = varied_csc(generator, RGB_IDENTITY)
        coef = [[away(coef[i][j], 0x1000 if i == j else 0, lambda: generator.randint(-0x180, 0x180))
                 for j in range(3)] for i in range(3)]
        pre = [away(value, 0, lambda: generator.randint(-12, 12)) for value in pre]
        post = [generator.randint(1, 15) for row in range(3)]
        gamut = varied_gamut(generator)
        gamut = [[away(gamut[i][j], 0x4000 if i == j else 0, lambda: generator.randint(-0x1400, 0x1400))
                  for j in range(3)] for i in range(3)]
        knees = [(position, away(gain, 0x1000, lambda: generator.randint(0x0A00, 0x1C00)),
                  away(slope, 0, lambda: generator.randint(1, 0x100)))
                 for position, gain, slope in varied_knees(generator, 2000, 60000)]
        return plane_writes(plane, (coef, pre, post), gamut, knees)

    before = (plane_before(SET_PLANE0) + plane_before(SET_PLANE1) + background(5000, 9000, 13000)
              + cursor_position(width - 40, 1))

    # Curves of the settings before the reset in bank 1, and of the reset
    # values in bank 0. Linear transfer curves and the PQ output curve carry
    # the whole 16-bit range, so that every knee segment is reached.
    load_set(scenario, SET_PLANE0, transfer_set("pq"))
    load_set(scenario, SET_PLANE1, transfer_set("hlg"))
    load_set(scenario, SET_OUTPUT, output_set("srgb"))
    scenario.write_all(before)
    scenario.write(REG_CTRL, ctrl(cursor=True, order=1, banks=(1, 1, 1)))
    scenario.frame(Frame(width, lines, pixels))
    linear = [curves.transfer_words(curves.transfer_table("linear"))] * 3
    load_set(scenario, SET_PLANE0, linear)
    load_set(scenario, SET_PLANE1, linear)
    load_set(scenario, SET_OUTPUT, output_set("pq"))
    scenario.frame(Frame(width, lines, pixels))

    # Ring reset, every setting and curve address read back, CTRL written
    def ring_pulse():
        scenario.ring_reset(2, REG_BG_RG, 0x1234)
        for address in sorted(LAYOUT) + list(REG_CURVE_ADDR):
            scenario.read(address, unmapped_zero=address >= 0x100 and (address & 0xFF) >= 0x30)
        scenario.write(REG_CTRL, ctrl(cursor=True))

    scenario.frame(Frame(width, lines, pixels), ring_during=ring_pulse)

    # Knee positions and gains alone, the slopes left at 0
    after = []
    for plane in (SET_PLANE0, SET_PLANE1):
        knees = knee_table([(position, gain, 0) for position, gain, slope in varied_knees(generator, 1000, 60000)])
        after += [(knee_addr(plane, index), (gain << 16) | position) for index, (position, gain, slope)
                  in enumerate(knees)]
    scenario.write_all(after)
    scenario.frame(Frame(width, lines, pixels))
    scenario.frame(Frame(width, lines, pixels))
    scenario.end()


def mapped_settings():
    # Settings of the block as built, with KNEES at 8
    return [address for address in sorted(LAYOUT) if address < 0x100 or (address & 0xFF) < 0x20 + 2 * 8]


CASES = {
    "stream":         (case_stream,          11, "sustained workload, both planes, cursor and output curve busy"),
    "first_frame":    (case_first_frame,     12, "reset state, disabled-plane load, out_enable"),
    "curve_bank":     (case_curve_bank,      13, "bank flips, refused loads, frame-start freeze, frame count"),
    "pq_tone":        (case_pq_tone,         14, "PQ near black and white, tone-map knees, saturation"),
    "cursor":         (case_cursor,          15, "cursor edges, slot rewrites, beat staging"),
    "resets":         (case_resets,          16, "each reset alone, one-clock pulses, first-cycle accesses"),
    "write_refused":  (case_write_refused,   17, "revision 2 STATUS write_refused, each cause, clearing, resets, ID"),
    "settings_sweep": (case_settings_sweep,  18, "every setting bit at 0 and at 1 in a compared frame"),
    "plane_off_reset": (lambda scenario: case_plane_off(scenario, HI_NS, [("reset", 600, 177)]), 19,
                        "plane 0 disabled by a copy held into line 1 by a ring reset, hi"),
    "plane_off_late":  (lambda scenario: case_plane_off(scenario, HI_NS, [("late", 300, 95)]), 20,
                        "plane 0 disabled by a copy held into line 1 by a late data word, hi"),
    "plane_off_lo":    (lambda scenario: case_plane_off(scenario, LO_NS, [("reset", 600, 322), ("late", 200, 115)]),
                        21, "plane 0 disabled by copies held into line 1, both routes, lo"),
    "ring_reset_values": (case_ring_reset_values, 22, "reset values of every setting after a ring reset"),
}


def build(name, keep=None):
    # Every case is checked to give the same outputs with 8 and 16 knees
    function, seed, summary = CASES[name]
    scenario = Scenario(name, seed, keep)
    scenario.knees = [16, 8]
    function(scenario)
    scenario.render()
    return scenario


def check_reset_escapes(scenario):
    # Each setting but CTRL, kept through the ring reset, must change a
    # compared output. CTRL is written again before the next copy and is
    # held to its reset value by the read-back alone. The check takes the
    # build with every curve word loaded, whose outputs the written case
    # shares, so that a kept setting may read any word.
    addresses = [address for address in mapped_settings() if address != REG_CTRL]
    escapes = scenario.reset_escapes(addresses, knees=8)
    if escapes:
        raise SystemExit("%s: settings kept through the ring reset change no compared output: %s"
                         % (scenario.name, " ".join("%#05x" % address for address in escapes)))
    return "%-14s %d settings each change compared outputs when kept through the ring reset" % (
        scenario.name, len(addresses))


RESET_CHECKED = ("ring_reset_values",)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                      "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()
    for line in check_pq_output():
        print(line)
    for name in arguments.cases:
        first = build(name)
        final = build(name, keep=first.used)
        if name in RESET_CHECKED:
            print(check_reset_escapes(first))
        final.write_files(os.path.join(arguments.out, name), GENERATOR, CASES[name][2])
        writes = sum(1 for op in final.ring if op[0] == 1)
        print("%-14s %6d pixel cycles %5d ring writes %5d outputs" % (
            name, len(final.cycles), writes, sum(1 for entry in final.expected if entry[0] == "pixel")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
