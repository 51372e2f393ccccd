#!/usr/bin/env python3
# ============================================================================
# ntd_model.py : bit-exact reference model of the texture decoder
# ============================================================================
import random

# Window and grids
WINDOW_COLUMNS = 64
WINDOW_ROWS    = 32
GRIDS          = 2
CORNERS        = 4

# Network
NETWORKS       = 8
FEATURES       = 16
HIDDEN         = 16
OUTPUTS        = 4
OUTPUT_ROW     = 16

# Fill packet types
TYPE_INDEX     = 1
TYPE_CODEBOOK  = 2
TYPE_WEIGHT    = 3
TYPE_BIAS      = 4
TYPE_SHIFT     = 5
KNOWN_TYPES    = (TYPE_INDEX, TYPE_CODEBOOK, TYPE_WEIGHT, TYPE_BIAS, TYPE_SHIFT)
DRAIN_TYPES    = (TYPE_CODEBOOK, TYPE_WEIGHT, TYPE_BIAS, TYPE_SHIFT)


class Memories:
    def __init__(self):
        self.index         = [[0] * 256 for _ in range(8)]
        self.codebook      = [[0] * 256 for _ in range(8)]
        self.weight        = [0] * 256
        self.bias          = [0] * 256
        self.hidden_shift  = [0] * NETWORKS
        self.output_shift  = [0] * NETWORKS


# ----------------------------------------------------------------------------
# Bit helpers
# ----------------------------------------------------------------------------

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def rne_shift(x, n):
    if n < 0:
        raise ValueError('shift must not be negative')
    if n == 0:
        return x
    quotient  = x >> n
    remainder = x - (quotient << n)
    half      = 1 << (n - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(x, low, high):
    return max(low, min(high, x))


# ----------------------------------------------------------------------------
# Request decoding and addressing
# ----------------------------------------------------------------------------

def request_fields(req_word):
    return {
        'u':   [field(req_word, 0, 16), field(req_word, 32, 16)],
        'v':   [field(req_word, 16, 16), field(req_word, 48, 16)],
        'tag': field(req_word, 64, 8),
        'net': field(req_word, 72, 3),
    }


def bilinear_weights(fu, fv):
    not_fu = 255 - fu
    not_fv = 255 - fv
    return ((not_fu * not_fv) >> 8,
            (fu * not_fv) >> 8,
            (not_fu * fv) >> 8,
            (fu * fv) >> 8)


def corner_positions(u, v):
    column      = field(u, 8, 6)
    row         = field(v, 8, 5)
    next_column = (column + 1) % WINDOW_COLUMNS
    next_row    = (row + 1) % WINDOW_ROWS
    return [(column, row), (next_column, row), (column, next_row), (next_column, next_row)]


def index_location(grid, column, row):
    bank    = 2 * (row & 1) + (column & 1)
    address = ((row >> 1) << 4) | (column >> 2)
    high    = (column >> 1) & 1
    return 4 * grid + bank, address, high


def corner_indices(mem, req_word):
    fields  = request_fields(req_word)
    indices = []
    for grid in range(GRIDS):
        grid_indices = []
        for column, row in corner_positions(fields['u'][grid], fields['v'][grid]):
            sram, address, high = index_location(grid, column, row)
            word = mem.index[sram][address]
            grid_indices.append(field(word, 16, 10) if high else field(word, 0, 10))
        indices.append(grid_indices)
    return indices


def codebook_rounds(mem, req_word):
    rounds = 1
    for grid_indices in corner_indices(mem, req_word):
        for bank in range(4):
            distinct = {index for index in grid_indices if index & 3 == bank}
            rounds   = max(rounds, len(distinct))
    return rounds


# ----------------------------------------------------------------------------
# Interpolation and network
# ----------------------------------------------------------------------------

def codebook_entry(mem, grid, index):
    word = mem.codebook[4 * grid + (index & 3)][index >> 2]
    return [signed(field(word, 8 * j, 8), 8) for j in range(8)]


def features(mem, req_word):
    fields  = request_fields(req_word)
    indices = corner_indices(mem, req_word)
    result  = []
    for grid in range(GRIDS):
        weights = bilinear_weights(field(fields['u'][grid], 0, 8), field(fields['v'][grid], 0, 8))
        entries = [codebook_entry(mem, grid, index) for index in indices[grid]]
        for j in range(8):
            total = sum(weights[k] * entries[k][j] for k in range(CORNERS))
            result.append(saturate(rne_shift(total, 8), -128, 127))
    return result


def weight_row(mem, net, neuron):
    word = mem.weight[(net << 5) | neuron]
    return [signed(field(word, 8 * i, 8), 8) for i in range(FEATURES)]


def bias_value(mem, net, neuron):
    return signed(mem.bias[(net << 5) | neuron], 24)


def neuron_sum(bias, weights, inputs):
    return bias + sum(w * x for w, x in zip(weights, inputs))


def hidden_activation(total, shift):
    return min(127, rne_shift(max(total, 0), shift))


def output_activation(total, shift):
    return saturate(rne_shift(total, shift), 0, 255)


def hidden_layer(mem, net, inputs):
    shift = mem.hidden_shift[net]
    return [hidden_activation(neuron_sum(bias_value(mem, net, n), weight_row(mem, net, n), inputs), shift)
            for n in range(HIDDEN)]


def output_layer(mem, net, hidden):
    shift = mem.output_shift[net]
    return [output_activation(neuron_sum(bias_value(mem, net, OUTPUT_ROW + m),
                                         weight_row(mem, net, OUTPUT_ROW + m), hidden), shift)
            for m in range(OUTPUTS)]


def texel(mem, req_word):
    fields  = request_fields(req_word)
    hidden  = hidden_layer(mem, fields['net'], features(mem, req_word))
    outputs = output_layer(mem, fields['net'], hidden)
    result  = fields['tag'] << 32
    for m, value in enumerate(outputs):
        result |= value << (8 * m)
    return result


# ----------------------------------------------------------------------------
# Fill packets
# ----------------------------------------------------------------------------

def make_header(packet_type, target=0, start=0, length=0):
    return (packet_type & 0xF) | ((target & 0xF) << 4) | ((start & 0xFF) << 8) | ((length & 0x1FF) << 16)


def make_shift_beat(hidden_shifts, output_shifts):
    beat = 0
    for n in range(NETWORKS):
        beat |= (hidden_shifts[n] & 0x1F) << (16 * n)
        beat |= (output_shifts[n] & 0x1F) << (16 * n + 8)
    return beat


def apply_beat(mem, packet_type, target, address, tdata):
    if packet_type == TYPE_INDEX:
        mem.index[target & 7][address] = field(tdata, 0, 32)
    elif packet_type == TYPE_CODEBOOK:
        mem.codebook[target & 7][address] = field(tdata, 0, 64)
    elif packet_type == TYPE_WEIGHT:
        mem.weight[address] = field(tdata, 0, 128)
    elif packet_type == TYPE_BIAS:
        mem.bias[address] = field(tdata, 0, 32)
    elif packet_type == TYPE_SHIFT:
        for n in range(NETWORKS):
            mem.hidden_shift[n] = field(tdata, 16 * n, 5)
            mem.output_shift[n] = field(tdata, 16 * n + 8, 5)


def apply_packet(mem, beats):
    if not beats:
        raise ValueError('a packet needs a header beat')

    header, header_last = beats[0]
    packet_type = field(header, 0, 4)
    target      = field(header, 4, 4)
    start       = field(header, 8, 8)
    length      = field(header, 16, 9)
    known       = packet_type in KNOWN_TYPES

    # Payload up to tlast
    applied   = 0
    discarded = 0
    complete  = header_last
    for position, (tdata, last) in enumerate(beats[1:]):
        if complete:
            raise ValueError('beat %d follows the beat with tlast' % (position + 1))
        if known and position < length:
            apply_beat(mem, packet_type, target, (start + position) & 0xFF, tdata)
            applied += 1
        else:
            discarded += 1
        complete = last

    return {
        'type':      packet_type,
        'applied':   applied,
        'discarded': discarded,
        'drain':     packet_type in DRAIN_TYPES and not header_last,
        'complete':  complete,
    }


def core_reset(mem):
    mem.hidden_shift = [0] * NETWORKS
    mem.output_shift = [0] * NETWORKS


# ----------------------------------------------------------------------------
# Demonstration
# ----------------------------------------------------------------------------

def make_request(u0, v0, u1, v1, tag, net):
    return u0 | (v0 << 16) | (u1 << 32) | (v1 << 48) | (tag << 64) | (net << 72)


def demonstration():
    generator = random.Random(1)
    mem       = Memories()

    for sram in range(8):
        for address in range(256):
            mem.index[sram][address]    = generator.getrandbits(32)
            mem.codebook[sram][address] = generator.getrandbits(64)
    for address in range(256):
        mem.weight[address] = generator.getrandbits(128)
        mem.bias[address]   = generator.randrange(-1 << 15, 1 << 15) & 0xFFFFFFFF
    mem.hidden_shift = [generator.randrange(9, 12) for _ in range(NETWORKS)]
    mem.output_shift = [generator.randrange(9, 12) for _ in range(NETWORKS)]

    for tag in range(8):
        request = make_request(*(generator.getrandbits(16) for _ in range(4)), tag, generator.randrange(8))
        result  = texel(mem, request)
        print('request %024x  rounds %d  result %010x' % (request, codebook_rounds(mem, request), result))


if __name__ == '__main__':
    demonstration()
