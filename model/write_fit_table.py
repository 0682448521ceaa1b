#!/usr/bin/env python3
# ============================================================================
# write_fit_table.py
# Writes the fit coefficient table as SystemVerilog
# ============================================================================

"""Write rtl/fit_coefficient_table.sv from the reference model's coefficients.

Usage: python3 model/write_fit_table.py [output folder, rtl/ by default]
"""

import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import segment_fitter_model as model

# ---- Entry layout -----------------------------------------------------------
# Sums of the dot-product stage, in the order of the coefficient output
POSITION_MULTIPLE = 0
POSITION_FACTOR   = 1
DRIFT_MULTIPLE    = 2
DRIFT_FACTOR      = 3
SLOPE_FACTOR      = 4
CHI_FACTOR        = 5

SPLIT_SCALES = (0, 341, 439)

# The fit unit builds one row of 0 to 4 times an observation per term, and a
# second row for a magnitude of 5, which only these terms of the slope have.
FIVE_LAYERS = (0, 3)

SCALE_BITS = 9

# Slope and chi-square products are sums of shifted rows, one per non-zero
# digit of the scale in non-adjacent form. A row is {negative, one-hot
# shift}, and one constant row per scale takes the sign corrections.
SHIFTS            = 16
CLASS_BITS        = 3
SLOPE_ROWS        = 4
SLOPE_FACTOR_BITS = 20
SLOPE_WIDTH       = 28
CHI_ROWS          = 5
CHI_FACTOR_BITS   = 16
CHI_WIDTH         = 31


def split_vector(vector):
    """vector = 2^(9+shift) x multiple + scale x factor, small multiples and factors.

    The largest shift is taken first, which keeps the multiples small."""
    for shift in (3, 2, 1, 0):
        unit = 1 << (9 + shift)
        for scale in SPLIT_SCALES:
            multiples = []
            factors = []
            for value in vector:
                for factor in ((0,) if scale == 0 else range(-3, 4)):
                    remainder = value - scale * factor
                    if remainder % unit == 0 and -4 <= remainder // unit <= 4:
                        multiples.append(remainder // unit)
                        factors.append(factor)
                        break
            if len(multiples) == len(vector):
                return shift, scale, multiples, factors
    raise ValueError(f"no split for {vector}")


def spread(pattern, values):
    """Per-layer values of a pattern, zero for absent layers."""
    full = [0, 0, 0, 0]
    for layer, value in zip(pattern, values):
        full[layer] = value
    return full


def build_entry(pattern, code):
    """Fields of one entry, or None for no fit."""
    table = model.coefficients(pattern, code)
    if table is None:
        return None
    position, slope, drift = (spread(pattern, vector) for vector in table)
    dot = [[0, 0, 0, 0] for _ in range(6)]

    position_shift, position_scale, multiples, factors = split_vector(position)
    dot[POSITION_MULTIPLE] = multiples
    dot[POSITION_FACTOR] = factors
    drift_shift, drift_scale, multiples, factors = split_vector(drift)
    dot[DRIFT_MULTIPLE] = multiples
    dot[DRIFT_FACTOR] = factors

    # One scale serves both sums, so a split without a factor takes the other's
    scale = max(position_scale, drift_scale)
    assert position_scale in (0, scale) and drift_scale in (0, scale)

    divisor = 0
    for value in slope:
        divisor = math.gcd(divisor, value)
    dot[SLOPE_FACTOR] = [value // divisor for value in slope]

    chi_scale = 0
    if len(pattern) == 4:
        normal, chi_scale = model.chi2_vector(code)
        assert all(value % 2 == 0 for value in normal)
        dot[CHI_FACTOR] = [value // 2 for value in normal]

    for line, values in enumerate(dot):
        for layer, value in enumerate(values):
            limit = 5 if line == SLOPE_FACTOR and layer in FIVE_LAYERS else 4
            assert -limit <= value <= limit, (pattern, code, line, layer, value)
    assert scale < 1 << SCALE_BITS

    # Rebuild every coefficient before writing it
    for layer in range(4):
        assert (dot[POSITION_MULTIPLE][layer] << (9 + position_shift)) \
            + scale * dot[POSITION_FACTOR][layer] == position[layer]
        assert (dot[DRIFT_MULTIPLE][layer] << (9 + drift_shift)) \
            + scale * dot[DRIFT_FACTOR][layer] == drift[layer]
        assert divisor * dot[SLOPE_FACTOR][layer] == slope[layer]
        if len(pattern) == 4:
            assert 2 * dot[CHI_FACTOR][layer] == normal[pattern.index(layer)]
    return {
        "dot": dot,
        "position_shift": position_shift,
        "drift_shift": drift_shift,
        "scale": scale,
        "slope_scale": divisor,
        "chi_scale": chi_scale,
    }


def digit_code(value):
    """{negative, quadruple, triple, double, single}; 5 is the quadruple here."""
    magnitude = min(abs(value), 4)
    code = {0: 0, 1: 1, 2: 2, 3: 4, 4: 8}[magnitude]
    return (16 if value < 0 else 0) | code


def pack_coefficients(dot):
    """Digits of sum 5 layer 3 first, then the two slope flags for a magnitude of 5."""
    word = 0
    for line in reversed(dot):
        for value in reversed(line):
            word = (word << 5) | digit_code(value)
    for layer in reversed(FIVE_LAYERS):
        word = (word << 1) | (abs(dot[SLOPE_FACTOR][layer]) == 5)
    return word


def non_adjacent_digits(value):
    """(position, sign) of every non-zero digit, lowest first."""
    digits = []
    position = 0
    while value:
        if value & 1:
            sign = 2 - (value & 3)
            digits.append((position, sign))
            value -= sign
        value >>= 1
        position += 1
    return digits


def shifted_rows(value, rows, factor_width, width):
    """Row fields, row 0 first, and the constant row of one scale."""
    digits = non_adjacent_digits(value)
    assert len(digits) <= rows, value
    fields = []
    constant = 0
    for position, sign in digits:
        assert position < SHIFTS
        fields.append((1, 1 if sign < 0 else 0, position))
        # The row holds x or ~x with its sign bit inverted, so it is short of
        # the value by 2^(factor_width - 1 + shift) and by 1 for ~x.
        constant += (1 << position if sign < 0 else 0) - (1 << (factor_width - 1 + position))
    fields += [(0, 0, 0)] * (rows - len(digits))
    rebuilt = sum((-1 if negative else 1) << shift for active, negative, shift in fields if active)
    assert rebuilt == value
    return fields, constant % (1 << width)


def pack_rows(fields, constant, width):
    word = 0
    for active, negative, shift in reversed(fields):
        word = (word << (1 + SHIFTS)) | (negative << SHIFTS) | (active << shift)
    return (word << width) | constant


def class_case(lines, name, classes, rows, factor_width, width):
    """Second lookup from the class of a scale to its rows."""
    word_width = rows * (1 + SHIFTS) + width
    lines += [
        "",
        f"  // ---- {name.capitalize()} rows",
        "  always_comb begin",
        f"    case ({name}_class)",
    ]
    for index, value in enumerate(classes):
        fields, constant = shifted_rows(value, rows, factor_width, width)
        word = pack_rows(fields, constant, width)
        lines.append(f"      {CLASS_BITS}'d{index}:    {{{name}_row, {name}_constant}} = "
                     f"{word_width}'h{word:0{(word_width + 3) // 4}x};")
    lines += [
        f"      default: {{{name}_row, {name}_constant}} = '0;",
        "    endcase",
        "  end",
    ]


def pack_scales(fields, slope_classes, chi_classes):
    word = fields["position_shift"]
    word = (word << 2) | fields["drift_shift"]
    word = (word << SCALE_BITS) | fields["scale"]
    word = (word << CLASS_BITS) | slope_classes.index(fields["slope_scale"])
    word = (word << CLASS_BITS) | chi_classes.index(fields["chi_scale"])
    return word


def laterality_bits(pattern, code):
    bits = 0
    for index, layer in enumerate(pattern):
        bits |= ((code >> index) & 1) << layer
    return bits


def main():
    folder = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else \
        pathlib.Path(__file__).resolve().parent.parent / "rtl"
    entries = []
    for pattern in model.PATTERNS:
        mask = sum(1 << layer for layer in pattern)
        for code in range(1 << len(pattern)):
            fields = build_entry(pattern, code)
            if fields is not None:
                entries.append(((mask << 4) | laterality_bits(pattern, code), fields))

    # Class 0 has no rows and is the one of entries without a fit
    slope_classes = [0] + sorted({fields["slope_scale"] for _, fields in entries} - {0})
    chi_classes = [0] + sorted({fields["chi_scale"] for _, fields in entries} - {0})
    assert max(len(slope_classes), len(chi_classes)) <= 1 << CLASS_BITS

    coefficient_width = 6 * 4 * 5 + len(FIVE_LAYERS)
    scale_width = 2 + 2 + SCALE_BITS + 2 * CLASS_BITS
    row_bits = 1 + SHIFTS
    lines = [
        "// ============================================================================",
        "// fit_coefficient_table.sv",
        "// Fit coefficients, generated by model/write_fit_table.py",
        "// ============================================================================",
        "",
        "module fit_coefficient_table (",
        "  input  logic [3:0]           layer_mask,",
        "  input  logic [3:0]           laterality,",
        "  output logic [5:0][3:0][4:0] dot_digit,",
        "  output logic [1:0]           slope_five,",
        "  output logic [1:0]           position_shift,",
        "  output logic [1:0]           drift_shift,",
        f"  output logic [{SCALE_BITS - 1}:0]           scale,",
        f"  output logic [{SLOPE_ROWS - 1}:0][{row_bits - 1}:0]     slope_row,",
        f"  output logic [{SLOPE_WIDTH - 1}:0]          slope_constant,",
        f"  output logic [{CHI_ROWS - 1}:0][{row_bits - 1}:0]     chi_row,",
        f"  output logic [{CHI_WIDTH - 1}:0]          chi_constant",
        ");",
        "",
        "  // Do not edit. Run model/write_fit_table.py after a change of the model.",
        "  // Position and drift vectors are 2^(9+shift) x multiple + scale x factor,",
        "  // slope vectors the slope scale x factor, and chi-square takes n/2 and",
        "  // Kq. The six dot products are position multiple, position factor,",
        "  // drift multiple, drift factor, slope factor and n/2, one digit",
        "  // {negative, quadruple, triple, double, single} per layer. Only the",
        "  // slope factor of layers 0 and 3 reaches a magnitude of 5, which is the",
        "  // quadruple with slope_five set. The slope scale and Kq come as rows",
        "  // {negative, one-hot shift} of x or ~x and a constant row. Uniform",
        "  // lateralities and patterns of fewer than three layers read 0.",
        f"  logic [{coefficient_width - 1}:0] digits;",
        f"  logic [{scale_width - 1}:0]  scales;",
        f"  logic [{CLASS_BITS - 1}:0]   slope_class;",
        f"  logic [{CLASS_BITS - 1}:0]   chi_class;",
        "",
        "  // ---- Dot-product digits",
        "  always_comb begin",
        "    case ({layer_mask, laterality})",
    ]
    for select, fields in entries:
        word = pack_coefficients(fields["dot"])
        lines.append(f"      8'h{select:02x}:   digits = "
                     f"{coefficient_width}'h{word:0{(coefficient_width + 3) // 4}x};")
    lines += [
        "      default: digits = '0;",
        "    endcase",
        "  end",
        "",
        "  // ---- Scales",
        "  always_comb begin",
        "    case ({layer_mask, laterality})",
    ]
    for select, fields in entries:
        word = pack_scales(fields, slope_classes, chi_classes)
        lines.append(f"      8'h{select:02x}:   scales = {scale_width}'h{word:0{(scale_width + 3) // 4}x};")
    lines += [
        "      default: scales = '0;",
        "    endcase",
        "  end",
    ]
    class_case(lines, "slope", slope_classes, SLOPE_ROWS, SLOPE_FACTOR_BITS, SLOPE_WIDTH)
    class_case(lines, "chi", chi_classes, CHI_ROWS, CHI_FACTOR_BITS, CHI_WIDTH)
    lines += [
        "",
        "  assign {dot_digit, slope_five} = digits;",
        "  assign {position_shift, drift_shift, scale, slope_class, chi_class} = scales;",
        "",
        "endmodule",
        "",
    ]
    (folder / "fit_coefficient_table.sv").write_text("\n".join(lines))


if __name__ == "__main__":
    main()
