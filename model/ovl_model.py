# ============================================================================
# ovl_model.py  Bit-exact reference model of the overlay blender
# ============================================================================

LATENCY    = 32
KNEES_MAX  = 16
ID_VALUE   = 0x4F564C02
FIFO_DEPTH = 4


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
REG_ID          = 0x000
REG_STATUS      = 0x001
REG_FRAME_COUNT = 0x002
REG_FIFO_FREE   = 0x003
REG_CTRL        = 0x004
REG_BG_RG       = 0x005
REG_BG_B        = 0x006
REG_CURSOR_POS  = 0x007
REG_CURVE_ADDR  = (0x008, 0x00A, 0x00C)
REG_CURVE_DATA  = (0x009, 0x00B, 0x00D)
PLANE_BASE      = (0x100, 0x200)

OFFSET_CSC_COEF   = 0x00
OFFSET_CSC_PRE    = 0x09
OFFSET_CSC_POST   = 0x0C
OFFSET_GAMUT_COEF = 0x10
OFFSET_KNEE       = 0x20

STATUS_PIXEL_RESET   = 1 << 0
STATUS_COPY          = 1 << 1
STATUS_FIRST_COPY    = 1 << 2
STATUS_WRITE_REFUSED = 1 << 3

CTRL_OUT_ENABLE    = 1 << 0
CTRL_PLANE0_ENABLE = 1 << 1
CTRL_PLANE1_ENABLE = 1 << 2
CTRL_CURSOR_ENABLE = 1 << 3
CTRL_PLANE_ORDER   = 1 << 4
CTRL_P0_EOTF_BANK  = 1 << 5
CTRL_P1_EOTF_BANK  = 1 << 6
CTRL_OETF_BANK     = 1 << 7

SET_PLANE0 = 0
SET_PLANE1 = 1
SET_OUTPUT = 2
BANK_BITS  = (CTRL_P0_EOTF_BANK, CTRL_P1_EOTF_BANK, CTRL_OETF_BANK)


def sat_u16(value):
    return 0 if value < 0 else 0xFFFF if value > 0xFFFF else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def csc_coef_addr(plane, row, column):
    return PLANE_BASE[plane] + OFFSET_CSC_COEF + row * 3 + column


def csc_pre_addr(plane, column):
    return PLANE_BASE[plane] + OFFSET_CSC_PRE + column


def csc_post_addr(plane, row):
    return PLANE_BASE[plane] + OFFSET_CSC_POST + row


def gamut_coef_addr(plane, row, column):
    return PLANE_BASE[plane] + OFFSET_GAMUT_COEF + row * 3 + column


def knee_addr(plane, knee):
    return PLANE_BASE[plane] + OFFSET_KNEE + 2 * knee


def knee_slope_addr(plane, knee):
    return PLANE_BASE[plane] + OFFSET_KNEE + 2 * knee + 1


def register_layout():
    layout = {
        REG_CTRL: (0xFF, 0),
        REG_BG_RG: (0xFFFFFFFF, 0),
        REG_BG_B: (0xFFFF, 0),
        REG_CURSOR_POS: (0x1FFF1FFF, 0),
    }
    for plane in range(2):
        for row in range(3):
            for column in range(3):
                diagonal = row == column
                layout[csc_coef_addr(plane, row, column)] = (0xFFFF, 0x1000 if diagonal else 0)
                layout[gamut_coef_addr(plane, row, column)] = (0xFFFF, 0x4000 if diagonal else 0)
            layout[csc_pre_addr(plane, row)] = (0x7FF, 0)
            layout[csc_post_addr(plane, row)] = (0x7FF, 0)
        layout[knee_addr(plane, 0)] = (0xFFFF0000, 0x1000 << 16)
        layout[knee_slope_addr(plane, 0)] = (0xFFFF, 0)
        for knee in range(1, KNEES_MAX):
            layout[knee_addr(plane, knee)] = (0xFFFFFFFF, (0x1000 << 16) | 0xFFFF)
            layout[knee_slope_addr(plane, knee)] = (0xFFFF, 0)
    return layout


LAYOUT = register_layout()


# ----------------------------------------------------------------------------
# Ring-side copies and curve word assembly
# ----------------------------------------------------------------------------
class RingSide:
    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = {address: reset for address, (mask, reset) in LAYOUT.items()}
        self.curve_address = [0, 0, 0]
        self.curve_quarter = [0, 0, 0]
        self.curve_data = [0, 0, 0]
        self.write_refused = False

    def refusable(self, address):
        return address in LAYOUT or address in REG_CURVE_ADDR or address in REG_CURVE_DATA

    # STATUS bit 3 is None where the case cannot tell whether a write was
    # refused; only a clearing write or the ring reset makes it known again
    def refuse(self):
        self.write_refused = True

    def maybe_refused(self):
        if not self.write_refused:
            self.write_refused = None

    def write(self, address, data):
        # Returns the curve word pushed into the FIFO, if any
        data &= 0xFFFFFFFF
        if address == REG_STATUS:
            if data & STATUS_WRITE_REFUSED:
                self.write_refused = False
            return None
        if address in LAYOUT:
            mask = LAYOUT[address][0]
            self.registers[address] = data & mask
            return None
        if address in REG_CURVE_ADDR:
            curve_set = REG_CURVE_ADDR.index(address)
            self.curve_address[curve_set] = data & 0x1FF
            self.curve_quarter[curve_set] = 0
            self.curve_data[curve_set] = 0
            return None
        if address in REG_CURVE_DATA:
            curve_set = REG_CURVE_DATA.index(address)
            quarter = self.curve_quarter[curve_set]
            self.curve_data[curve_set] |= data << (32 * quarter)
            if quarter < 3:
                self.curve_quarter[curve_set] = quarter + 1
                return None
            channel = self.curve_address[curve_set] >> 7
            word = self.curve_address[curve_set] & 0x7F
            pushed = (curve_set, channel, word, self.curve_data[curve_set])
            self.curve_address[curve_set] = (channel << 7) | ((word + 1) & 0x7F)
            self.curve_quarter[curve_set] = 0
            self.curve_data[curve_set] = 0
            return pushed
        return None

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return STATUS_WRITE_REFUSED if self.write_refused else 0
        if address in LAYOUT:
            return self.registers[address]
        if address in REG_CURVE_ADDR:
            return self.curve_address[REG_CURVE_ADDR.index(address)]
        return 0

    def snapshot(self):
        return Settings(dict(self.registers))


# ----------------------------------------------------------------------------
# Active settings
# ----------------------------------------------------------------------------
class PlaneSettings:
    def __init__(self, registers, plane):
        self.coef = [[signed(registers[csc_coef_addr(plane, i, j)], 16) for j in range(3)] for i in range(3)]
        self.pre = [signed(registers[csc_pre_addr(plane, j)], 11) for j in range(3)]
        self.post = [signed(registers[csc_post_addr(plane, i)], 11) for i in range(3)]
        self.gamut = [[signed(registers[gamut_coef_addr(plane, i, j)], 16) for j in range(3)] for i in range(3)]
        self.knee_x = []
        self.knee_g = []
        self.knee_s = []
        for knee in range(KNEES_MAX):
            value = registers[knee_addr(plane, knee)]
            self.knee_x.append(0 if knee == 0 else value & 0xFFFF)
            self.knee_g.append(value >> 16)
            self.knee_s.append(signed(registers[knee_slope_addr(plane, knee)], 16))


class Settings:
    def __init__(self, registers=None):
        if registers is None:
            registers = {address: reset for address, (mask, reset) in LAYOUT.items()}
        self.registers = registers
        ctrl = registers[REG_CTRL]
        self.out_enable = bool(ctrl & CTRL_OUT_ENABLE)
        self.plane_enable = [bool(ctrl & CTRL_PLANE0_ENABLE), bool(ctrl & CTRL_PLANE1_ENABLE)]
        self.cursor_enable = bool(ctrl & CTRL_CURSOR_ENABLE)
        self.plane_order = 1 if ctrl & CTRL_PLANE_ORDER else 0
        self.bank = [1 if ctrl & bit else 0 for bit in BANK_BITS]
        background = registers[REG_BG_RG]
        self.background = [background & 0xFFFF, background >> 16, registers[REG_BG_B] & 0xFFFF]
        position = registers[REG_CURSOR_POS]
        self.cursor_x = signed(position, 13)
        self.cursor_y = signed(position >> 16, 13)
        self.planes = [PlaneSettings(registers, plane) for plane in range(2)]

    def with_register(self, address, value):
        registers = dict(self.registers)
        registers[address] = value & LAYOUT[address][0]
        return Settings(registers)


# ----------------------------------------------------------------------------
# Curve and cursor memories
# ----------------------------------------------------------------------------
class CurveMemory:
    # Nine 256x128 SRAMs; each word keeps the tag of the load that wrote it

    def __init__(self):
        self.words = [[[None] * 256 for channel in range(3)] for curve_set in range(3)]
        self.tags = [[[None] * 256 for channel in range(3)] for curve_set in range(3)]
        self.used = set()

    def write(self, curve_set, channel, bank, word, data, tag):
        self.words[curve_set][channel][bank * 128 + word] = data
        self.tags[curve_set][channel][bank * 128 + word] = tag

    def read_word(self, curve_set, channel, bank, word):
        address = bank * 128 + word
        data = self.words[curve_set][channel][address]
        tag = self.tags[curve_set][channel][address]
        if data is None:
            raise ModelError("read of an unloaded curve word: set %d channel %d bank %d word %d"
                             % (curve_set, channel, bank, word))
        self.used.add((tag, curve_set, channel, word))
        return data

    def transfer(self, plane, channel, bank, code):
        data = self.read_word(plane, channel, bank, code >> 3)
        return (data >> (16 * (code & 7))) & 0xFFFF

    def output_entry(self, channel, bank, index):
        data = self.read_word(SET_OUTPUT, channel, bank, index >> 2)
        entry = (data >> (32 * (index & 3))) & 0xFFFFFFFF
        return signed(entry >> 16, 16), entry & 0xFFFF


class CursorBuffer:
    def __init__(self):
        self.words = [None] * 64
        self.clear_staging()

    def clear_staging(self):
        self.staging_address = None
        self.staging_beat = 0
        self.staging_data = 0

    def beat(self, address, data):
        # Returns the 6-bit word address written, if this beat completes a word
        word_address = address >> 2
        beat = address & 3
        if beat == 0:
            self.staging_address = word_address
            self.staging_beat = 1
            self.staging_data = data
            return None
        if self.staging_address != word_address or self.staging_beat != beat:
            self.clear_staging()
            return None
        self.staging_data |= data << (64 * beat)
        if beat < 3:
            self.staging_beat = beat + 1
            return None
        self.words[word_address] = self.staging_data
        self.clear_staging()
        return word_address

    def texel(self, row, column):
        word = self.words[((row & 7) << 3) | (column >> 3)]
        if word is None:
            raise ModelError("read of an unwritten cursor word: row %d column %d" % (row, column))
        return (word >> (32 * (column & 7))) & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Pixel arithmetic
# ----------------------------------------------------------------------------
def colour_convert(plane, c):
    d = [c[j] - plane.pre[j] for j in range(3)]
    result = []
    for i in range(3):
        accumulator = sum(plane.coef[i][j] * d[j] for j in range(3))
        y = ((accumulator + 2048) >> 12) + plane.post[i]
        result.append(min(max(y, 0), 1023))
    return result


def tone_gain(plane, peak, knees):
    selected = 0
    for knee in range(knees):
        if plane.knee_x[knee] <= peak:
            selected = knee
    offset = peak - plane.knee_x[selected]
    return sat_u16(plane.knee_g[selected] + ((plane.knee_s[selected] * offset + 2048) >> 12))


def plane_pixel(settings, memory, plane, data, knees):
    plane_settings = settings.planes[plane]
    codes = colour_convert(plane_settings, [data & 0x3FF, (data >> 10) & 0x3FF, (data >> 20) & 0x3FF])
    bank = settings.bank[plane]
    linear = [memory.transfer(plane, channel, bank, codes[channel]) for channel in range(3)]
    gain = tone_gain(plane_settings, max(linear), knees)
    mapped = [sat_u16((value * gain + 2048) >> 12) for value in linear]
    result = []
    for i in range(3):
        accumulator = sum(plane_settings.gamut[i][j] * mapped[j] for j in range(3))
        result.append(sat_u16((accumulator + 8192) >> 14))
    return result, (data >> 30) & 0x3FF


def over(weight, source, destination):
    return (weight * source + (1024 - weight) * destination + 512) >> 10


def output_code(memory, channel, bank, value):
    if value == 0:
        index = 1
        fraction = 0
    else:
        position = value.bit_length() - 1
        mantissa = ((value << 5) >> position) & 31
        index = position * 32 + mantissa
        fraction = ((value & ((1 << (position - 5)) - 1)) << (15 - position)) if position > 5 else 0
    slope, base = memory.output_entry(channel, bank, index)
    y = sat_u16(base + ((slope * fraction + 512) >> 10))
    return min((y + 32) >> 6, 1023)


def cursor_over(texel, codes):
    alpha = texel >> 24
    weight = alpha + (alpha >> 7)
    components = [(texel >> 16) & 0xFF, (texel >> 8) & 0xFF, texel & 0xFF]
    result = []
    for channel in range(3):
        colour = (components[channel] << 2) | (components[channel] >> 6)
        result.append((weight * colour + (256 - weight) * codes[channel] + 128) >> 8)
    return result


def pack_rgb(codes):
    return (codes[2] << 20) | (codes[1] << 10) | codes[0]


def pixel_output(settings, memory, cursor, position, plane_valid, plane_data, knees=KNEES_MAX):
    # Returns the 30-bit output word and the cursor word read, if any
    if not settings.out_enable:
        return 0, None
    layers = []
    for plane in range(2):
        if plane_valid[plane] and settings.plane_enable[plane]:
            linear, alpha = plane_pixel(settings, memory, plane, plane_data[plane], knees)
            layers.append((linear, alpha + (alpha >> 9)))
        else:
            layers.append(None)
    bottom = layers[settings.plane_order]
    top = layers[1 - settings.plane_order]
    blended = list(settings.background)
    for layer in (bottom, top):
        if layer is not None:
            linear, weight = layer
            blended = [over(weight, linear[c], blended[c]) for c in range(3)]
    codes = [output_code(memory, c, settings.bank[SET_OUTPUT], blended[c]) for c in range(3)]
    cursor_word = None
    if settings.cursor_enable:
        column = position[0] - settings.cursor_x
        row = position[1] - settings.cursor_y
        if 0 <= column < 64 and 0 <= row < 64:
            codes = cursor_over(cursor.texel(row, column), codes)
            cursor_word = (row, column)
    return pack_rgb(codes), cursor_word
