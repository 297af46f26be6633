# ============================================================================
# curves.py  Transfer and output curve tables from published formulas
# ============================================================================
#
# Linear light is 16-bit with 0xFFFF at 10,000 cd/m2, the PQ reference peak.
# PQ follows SMPTE ST 2084, HLG the reference OETF of ITU-R BT.2100 with a
# nominal 1,000 cd/m2 peak and no OOTF (a per-channel curve cannot apply one),
# sRGB the two-part curve of IEC 61966-2-1 with white placed at 203 cd/m2 as in
# ITU-R BT.2408.

import math

FULL_SCALE     = 0xFFFF
PEAK_NITS      = 10000.0
HLG_PEAK_NITS  = 1000.0
SDR_WHITE_NITS = 203.0

TRANSFER_ENTRIES = 1024
OUTPUT_ENTRIES   = 512

# ----------------------------------------------------------------------------
# SMPTE ST 2084 (PQ)
# ----------------------------------------------------------------------------
PQ_M1 = 2610.0 / 16384.0
PQ_M2 = 2523.0 / 4096.0 * 128.0
PQ_C1 = 3424.0 / 4096.0
PQ_C2 = 2413.0 / 4096.0 * 32.0
PQ_C3 = 2392.0 / 4096.0 * 32.0


def pq_eotf(signal):
    power = signal ** (1.0 / PQ_M2)
    numerator = max(power - PQ_C1, 0.0)
    denominator = PQ_C2 - PQ_C3 * power
    return (numerator / denominator) ** (1.0 / PQ_M1)


def pq_inverse_eotf(luminance):
    luminance = min(max(luminance, 0.0), 1.0)
    power = luminance ** PQ_M1
    return ((PQ_C1 + PQ_C2 * power) / (1.0 + PQ_C3 * power)) ** PQ_M2


# ----------------------------------------------------------------------------
# ITU-R BT.2100 HLG
# ----------------------------------------------------------------------------
HLG_A = 0.17883277
HLG_B = 1.0 - 4.0 * HLG_A
HLG_C = 0.5 - HLG_A * math.log(4.0 * HLG_A)


def hlg_oetf(scene):
    scene = min(max(scene, 0.0), 1.0)
    if scene <= 1.0 / 12.0:
        return math.sqrt(3.0 * scene)
    return HLG_A * math.log(12.0 * scene - HLG_B) + HLG_C


def hlg_inverse_oetf(signal):
    if signal <= 0.5:
        return signal * signal / 3.0
    return (math.exp((signal - HLG_C) / HLG_A) + HLG_B) / 12.0


# ----------------------------------------------------------------------------
# IEC 61966-2-1 (sRGB)
# ----------------------------------------------------------------------------
def srgb_eotf(signal):
    if signal <= 0.04045:
        return signal / 12.92
    return ((signal + 0.055) / 1.055) ** 2.4


def srgb_inverse_eotf(light):
    light = min(max(light, 0.0), 1.0)
    if light <= 0.0031308:
        return 12.92 * light
    return 1.055 * light ** (1.0 / 2.4) - 0.055


# ----------------------------------------------------------------------------
# Transfer curves: 10-bit code to 16-bit linear light
# ----------------------------------------------------------------------------
def code_to_linear(kind, code):
    signal = code / 1023.0
    if kind == "pq":
        light = pq_eotf(signal)
    elif kind == "hlg":
        light = hlg_inverse_oetf(signal) * HLG_PEAK_NITS / PEAK_NITS
    elif kind == "srgb":
        light = srgb_eotf(signal) * SDR_WHITE_NITS / PEAK_NITS
    elif kind == "linear":
        return (code << 6) | (code >> 4)
    else:
        raise ValueError(kind)
    return min(FULL_SCALE, int(math.floor(light * FULL_SCALE + 0.5)))


def transfer_table(kind):
    return [code_to_linear(kind, code) for code in range(TRANSFER_ENTRIES)]


# ----------------------------------------------------------------------------
# Output curves: 16-bit linear light to a 10-bit code
# ----------------------------------------------------------------------------
def linear_to_code(kind, value):
    light = value / FULL_SCALE
    if kind == "pq":
        signal = pq_inverse_eotf(light)
    elif kind == "hlg":
        signal = hlg_oetf(light * PEAK_NITS / HLG_PEAK_NITS)
    elif kind == "srgb":
        signal = srgb_inverse_eotf(light * PEAK_NITS / SDR_WHITE_NITS)
    elif kind == "linear":
        return value / 64.0
    else:
        raise ValueError(kind)
    return signal * 1023.0


def encode(kind, value, narrow):
    code = linear_to_code(kind, value)
    return 64.0 + code * 876.0 / 1023.0 if narrow else code


def segment(index):
    # First value and width of an output curve segment, None when unreachable
    if index == 1:
        return 0, 1
    position = index >> 5
    mantissa = index & 31
    if position >= 5:
        return (32 + mantissa) << (position - 5), 1 << (position - 5)
    if mantissa & ((1 << (5 - position)) - 1):
        return None
    return (32 + mantissa) >> (5 - position), 1


def output_table(kind, narrow=False):
    # Narrow range puts black at code 64 and nominal peak at 940 (ITU-R BT.2100)
    entries = []
    for index in range(OUTPUT_ENTRIES):
        bounds = segment(index)
        if bounds is None:
            entries.append((0, 0))
            continue
        start, width = bounds
        value = int(math.floor(encode(kind, start, narrow) * 64.0 + 0.5))
        value = min(max(value, 0), 0xFFFF)
        slope = 0
        if width > 1:
            end = int(math.floor(encode(kind, start + width, narrow) * 64.0 + 0.5))
            slope = min(max(end - value, -0x8000), 0x7FFF)
        entries.append((slope, value))
    return entries


# ----------------------------------------------------------------------------
# SRAM word packing
# ----------------------------------------------------------------------------
def transfer_words(table):
    words = []
    for word in range(TRANSFER_ENTRIES // 8):
        data = 0
        for entry in range(8):
            data |= (table[word * 8 + entry] & 0xFFFF) << (16 * entry)
        words.append(data)
    return words


def output_words(table):
    words = []
    for word in range(OUTPUT_ENTRIES // 4):
        data = 0
        for entry in range(4):
            slope, value = table[word * 4 + entry]
            data |= (((slope & 0xFFFF) << 16) | (value & 0xFFFF)) << (32 * entry)
        words.append(data)
    return words
