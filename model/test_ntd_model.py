#!/usr/bin/env python3
# ============================================================================
# test_ntd_model.py : directed self-test of the reference model
# ============================================================================
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ntd_model as model


def bytes_word(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFF) << (8 * position)
    return word


def network_memories(net, hidden_rows, hidden_biases, output_rows, output_biases, hidden_shift, output_shift):
    mem = model.Memories()
    for neuron in range(16):
        mem.weight[(net << 5) | neuron] = bytes_word(hidden_rows[neuron])
        mem.bias[(net << 5) | neuron]   = hidden_biases[neuron] & 0xFFFFFFFF
    for m in range(4):
        mem.weight[(net << 5) | (16 + m)] = bytes_word(output_rows[m])
        mem.bias[(net << 5) | (16 + m)]   = output_biases[m] & 0xFFFFFFFF
    mem.hidden_shift[net] = hidden_shift
    mem.output_shift[net] = output_shift
    return mem


def first_input_row(weight):
    return [weight] + [0] * 15


# ----------------------------------------------------------------------------
# Rounding shift
# ----------------------------------------------------------------------------

def test_rne_shift_zero():
    assert model.rne_shift(5, 0) == 5
    assert model.rne_shift(-7, 0) == -7
    assert model.rne_shift(8462144, 0) == 8462144


def test_rne_ties_to_even():
    assert model.rne_shift(3, 1) == 2
    assert model.rne_shift(5, 1) == 2
    assert model.rne_shift(-3, 1) == -2
    assert model.rne_shift(-5, 1) == -2
    assert model.rne_shift(384, 8) == 2
    assert model.rne_shift(640, 8) == 2
    assert model.rne_shift(-384, 8) == -2
    assert model.rne_shift(-640, 8) == -2


def test_rne_off_tie():
    assert model.rne_shift(385, 8) == 2
    assert model.rne_shift(383, 8) == 1
    assert model.rne_shift(-641, 8) == -3
    assert model.rne_shift(-639, 8) == -2


def test_rne_shifts_16_and_23():
    assert model.rne_shift(8462144, 16) == 129
    assert model.rne_shift(8462144, 23) == 1
    assert model.rne_shift(3 << 22, 23) == 2
    assert model.rne_shift(1 << 22, 23) == 0
    assert model.rne_shift(98304, 16) == 2


def test_rne_negative_shift_refused():
    try:
        model.rne_shift(1, -1)
    except ValueError:
        return
    raise AssertionError('negative shift accepted')


# ----------------------------------------------------------------------------
# Bilinear weights
# ----------------------------------------------------------------------------

def test_weights_at_zero():
    assert model.bilinear_weights(0, 0) == (254, 0, 0, 0)


def test_weights_at_half():
    assert model.bilinear_weights(128, 128) == (63, 63, 63, 64)
    assert model.bilinear_weights(128, 0) == (126, 127, 0, 0)
    assert model.bilinear_weights(0, 128) == (126, 0, 127, 0)


def test_weights_at_full():
    assert model.bilinear_weights(255, 255) == (0, 0, 0, 254)
    assert model.bilinear_weights(255, 0) == (0, 254, 0, 0)
    assert model.bilinear_weights(0, 255) == (0, 0, 254, 0)
    assert model.bilinear_weights(255, 128) == (0, 126, 0, 127)


def test_weight_sum_bound():
    # The weights never sum past 254, so an interpolated feature stays within
    # -127 to 126 and its INT8 saturation never acts.
    largest = max(sum(model.bilinear_weights(fu, fv)) for fu in range(256) for fv in range(256))
    assert largest == 254
    assert model.rne_shift(-128 * largest, 8) == -127
    assert model.rne_shift(127 * largest, 8) == 126


# ----------------------------------------------------------------------------
# Addressing and banks
# ----------------------------------------------------------------------------

def test_corner_wrap_and_banks():
    mem = model.Memories()
    mem.index[3][0xFF] = (0x3A5 << 16) | 0x001
    mem.index[2][0xF0] = (0x002 << 16) | 0x1B6
    mem.index[1][0x0F] = (0x2C7 << 16) | 0x003
    mem.index[0][0x00] = (0x004 << 16) | 0x0D8
    mem.index[7][0xFF] = 0x3FF << 16
    request = model.make_request(0x7F80, 0x1F40, 0x3F00, 0x3F00, 0, 0)
    assert model.corner_indices(mem, request) == [[0x3A5, 0x1B6, 0x2C7, 0x0D8], [0x3FF, 0, 0, 0]]


def test_index_other_bits_ignored():
    mem = model.Memories()
    mem.index[0][0] = 0xFC00FC00 | (0x155 << 16) | 0x2AA
    request_low  = model.make_request(0x0000, 0x0000, 0, 0, 0, 0)
    request_high = model.make_request(0x0200, 0x0000, 0, 0, 0, 0)
    assert model.corner_indices(mem, request_low)[0][0] == 0x2AA
    assert model.corner_indices(mem, request_high)[0][0] == 0x155


def test_rounds_without_conflict():
    mem = model.Memories()
    mem.index[0][0] = 1
    mem.index[1][0] = 2
    mem.index[2][0] = 3
    mem.index[3][0] = 4
    assert model.codebook_rounds(mem, model.make_request(0, 0, 0, 0, 0, 0)) == 1


def test_rounds_merge_equal_indices():
    mem = model.Memories()
    for bank in range(4):
        mem.index[bank][0] = 8
    assert model.codebook_rounds(mem, model.make_request(0, 0, 0, 0, 0, 0)) == 1


def test_rounds_two_three_four():
    mem     = model.Memories()
    request = model.make_request(0, 0, 0, 0, 0, 0)
    mem.index[0][0] = 4
    mem.index[1][0] = 8
    mem.index[2][0] = 1
    mem.index[3][0] = 2
    assert model.codebook_rounds(mem, request) == 2
    mem.index[2][0] = 12
    assert model.codebook_rounds(mem, request) == 3
    mem.index[3][0] = 16
    assert model.codebook_rounds(mem, request) == 4
    mem.index[3][0] = 8
    assert model.codebook_rounds(mem, request) == 3


def test_rounds_both_grids():
    mem     = model.Memories()
    request = model.make_request(0, 0, 0, 0, 0, 0)
    mem.index[0][0] = 5
    mem.index[1][0] = 9
    mem.index[4][0] = 2
    mem.index[5][0] = 6
    mem.index[6][0] = 10
    assert model.codebook_rounds(mem, request) == 3


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------

def test_features_at_half():
    mem = model.Memories()
    mem.index[0][0] = 1
    mem.index[1][0] = 2
    mem.index[2][0] = 3
    mem.index[3][0] = 4
    mem.codebook[1][0] = bytes_word([10, -128, 0, 0, 0, 0, 0, 0])
    mem.codebook[2][0] = bytes_word([20, 127, 0, 0, 0, 0, 0, 0])
    mem.codebook[3][0] = bytes_word([30, 0, 0, 0, 0, 0, 0, 0])
    mem.codebook[0][1] = bytes_word([40, 0, 6, 10, -6, -10, 0, 0])
    request = model.make_request(0x0080, 0x0080, 0, 0, 0, 0)
    assert model.features(mem, request) == [25, 0, 2, 2, -2, -2] + [0] * 10


def test_features_extremes():
    mem = model.Memories()
    mem.codebook[0][0] = bytes_word([-128] * 8)
    mem.codebook[4][0] = bytes_word([127] * 8)
    request = model.make_request(0, 0, 0, 0, 0, 0)
    assert model.features(mem, request) == [-127] * 8 + [126] * 8


# ----------------------------------------------------------------------------
# Accumulation, activation and clamp
# ----------------------------------------------------------------------------

def test_sum_past_24_bits_positive():
    total = model.neuron_sum(8200000, [-128] * 16, [-128] * 16)
    assert total == 8462144
    assert model.hidden_activation(total, 0) == 127
    assert model.hidden_activation(total, 16) == 127
    assert model.hidden_activation(total, 23) == 1
    wrapped = model.signed(total, 24)
    assert wrapped == -8315072
    assert model.hidden_activation(wrapped, 0) == 0


def test_sum_past_24_bits_negative():
    total = model.neuron_sum(-8388608, [-128] * 16, [127] * 16)
    assert total == -8648704
    assert model.hidden_activation(total, 0) == 0
    assert model.output_activation(total, 0) == 0
    assert model.output_activation(model.signed(total, 24), 0) == 255


def test_hidden_layer_from_memories():
    hidden_rows = [[-128] * 16] + [[0] * 16] * 15
    mem = network_memories(2, hidden_rows, [8200000] + [0] * 15, [[0] * 16] * 4, [0] * 4, 16, 0)
    assert model.hidden_layer(mem, 2, [-128] * 16) == [127] + [0] * 15
    mem.hidden_shift[2] = 23
    assert model.hidden_layer(mem, 2, [-128] * 16) == [1] + [0] * 15


def test_hidden_saturation_and_relu():
    assert model.hidden_activation(127, 0) == 127
    assert model.hidden_activation(128, 0) == 127
    assert model.hidden_activation(255, 1) == 127
    assert model.hidden_activation(253, 1) == 126
    assert model.hidden_activation(-1, 0) == 0
    assert model.hidden_activation(-100000, 3) == 0


def test_unorm8_clamp():
    assert model.output_activation(255, 0) == 255
    assert model.output_activation(256, 0) == 255
    assert model.output_activation(511, 1) == 255
    assert model.output_activation(509, 1) == 254
    assert model.output_activation(-1, 0) == 0
    assert model.output_activation(-3, 1) == 0
    assert model.output_activation(1, 1) == 0
    assert model.output_activation(3, 1) == 2


def test_texel_past_24_bits():
    output_rows = [first_input_row(1), first_input_row(2), first_input_row(3), first_input_row(0)]
    hidden_rows = [[-128] * 16] + [[0] * 16] * 15
    mem = network_memories(0, hidden_rows, [8200000] + [0] * 15, output_rows, [0, 0, 0, -1], 16, 0)
    mem.codebook[0][0] = bytes_word([-128] * 8)
    mem.codebook[4][0] = bytes_word([-128] * 8)
    request = model.make_request(0, 0, 0, 0, 0x5A, 0)
    assert model.texel(mem, request) == 0x5A00FFFE7F


def test_texel_output_rounding():
    output_rows = [first_input_row(1), first_input_row(1), first_input_row(0), first_input_row(0)]
    mem = network_memories(3, [[0] * 16] * 16, [3] + [0] * 15, output_rows, [0, 2, -3, 600], 0, 1)
    request = model.make_request(0x1234, 0x5678, 0x9ABC, 0xDEF0, 0xC3, 3)
    assert model.texel(mem, request) == 0xC3FF000202


def test_texel_reserved_bits_ignored():
    output_rows = [first_input_row(1)] * 4
    mem = network_memories(5, [[0] * 16] * 16, [40] + [0] * 15, output_rows, [0] * 4, 0, 0)
    request = model.make_request(0, 0, 0, 0, 0x11, 5)
    assert model.texel(mem, request) == 0x1128282828
    assert model.texel(mem, request | (0x1FFFFF << 75)) == 0x1128282828


# ----------------------------------------------------------------------------
# Fill packets
# ----------------------------------------------------------------------------

def test_index_packet_wraps_address():
    mem    = model.Memories()
    header = model.make_header(model.TYPE_INDEX, target=5, start=0xFE, length=3)
    result = model.apply_packet(mem, [(header, False), (0x11, False), (0x22, False), (0x33, True)])
    assert result == {'type': 1, 'applied': 3, 'discarded': 0, 'drain': False, 'complete': True}
    assert mem.index[5][0xFE] == 0x11
    assert mem.index[5][0xFF] == 0x22
    assert mem.index[5][0x00] == 0x33


def test_packet_tlast_early():
    mem    = model.Memories()
    header = model.make_header(model.TYPE_CODEBOOK, target=6, start=10, length=4)
    result = model.apply_packet(mem, [(header, False), (0xA1, False), (0xA2, True)])
    assert result['applied'] == 2
    assert result['discarded'] == 0
    assert result['drain']
    assert mem.codebook[6][10:14] == [0xA1, 0xA2, 0, 0]


def test_packet_length_short():
    mem    = model.Memories()
    header = model.make_header(model.TYPE_WEIGHT, start=7, length=1)
    beats  = [(header, False), (1 << 127, False), (0xB2, False), (0xB3, True)]
    result = model.apply_packet(mem, beats)
    assert result['applied'] == 1
    assert result['discarded'] == 2
    assert mem.weight[7] == 1 << 127
    assert mem.weight[8] == 0
    assert mem.weight[9] == 0


def test_packet_unknown_types():
    for packet_type in (0, 6, 15):
        mem    = model.Memories()
        header = model.make_header(packet_type, target=1, start=0, length=2)
        result = model.apply_packet(mem, [(header, False), (0xFFFF, False), (0xFFFF, True)])
        assert result['applied'] == 0
        assert result['discarded'] == 2
        assert not result['drain']
        assert vars(mem) == vars(model.Memories())


def test_packet_header_only():
    mem    = model.Memories()
    header = model.make_header(model.TYPE_BIAS, start=3, length=5)
    result = model.apply_packet(mem, [(header, True)])
    assert result == {'type': 4, 'applied': 0, 'discarded': 0, 'drain': False, 'complete': True}


def test_packet_length_zero():
    mem    = model.Memories()
    header = model.make_header(model.TYPE_INDEX, target=0, start=0, length=0)
    result = model.apply_packet(mem, [(header, False), (0x55, True)])
    assert result['applied'] == 0
    assert result['discarded'] == 1
    assert mem.index[0][0] == 0


def test_packet_beat_after_tlast_refused():
    mem    = model.Memories()
    header = model.make_header(model.TYPE_INDEX, length=1)
    try:
        model.apply_packet(mem, [(header, False), (1, True), (2, False)])
    except ValueError:
        return
    raise AssertionError('beat after tlast accepted')


def test_shift_packet():
    mem   = model.Memories()
    beat  = model.make_shift_beat([0, 1, 2, 3, 4, 5, 16, 31], [31, 23, 0, 1, 2, 3, 4, 5])
    beat |= 0xE0E0 << 16
    result = model.apply_packet(mem, [(model.make_header(model.TYPE_SHIFT, length=1), False), (beat, True)])
    assert result['applied'] == 1
    assert mem.hidden_shift == [0, 1, 2, 3, 4, 5, 16, 31]
    assert mem.output_shift == [31, 23, 0, 1, 2, 3, 4, 5]
    model.core_reset(mem)
    assert mem.hidden_shift == [0] * 8
    assert mem.output_shift == [0] * 8


def test_refill_clears_bits():
    mem = model.Memories()
    packets = [
        (model.TYPE_INDEX,    2, 0x00030001,         0x00040002),
        (model.TYPE_CODEBOOK, 7, 0xFF00FF00FF00FF00, 0x00FF00FF00FF00FF),
        (model.TYPE_WEIGHT,   0, (1 << 128) - 1,     1 << 64),
        (model.TYPE_BIAS,     0, 0x00FFFFFF,         0x00800000),
    ]
    for packet_type, target, first, second in packets:
        for data in (first, second):
            header = model.make_header(packet_type, target=target, start=9, length=1)
            model.apply_packet(mem, [(header, False), (data, True)])
    assert mem.index[2][9] == 0x00040002
    assert mem.codebook[7][9] == 0x00FF00FF00FF00FF
    assert mem.weight[9] == 1 << 64
    assert mem.bias[9] == 0x00800000
    assert model.bias_value(mem, 0, 9) == -8388608


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    passed = 0
    failed = 0
    for name, function in sorted(globals().items()):
        if not name.startswith('test_') or not callable(function):
            continue
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print('FAIL %s' % name)
            traceback.print_exc()
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == '__main__':
    sys.exit(main())
