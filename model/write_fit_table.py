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
# Sums of the dot-product stage, in the order of the dot_digit output
POSITION_MULTIPLE = 0
POSITION_FACTOR   = 1
DRIFT_MULTIPLE    = 2
DRIFT_FACTOR      = 3
SLOPE_FACTOR      = 4
CHI_FACTOR        = 5

SPLIT_SCALES = (0, 341, 439)


def signed_digits(value, count):
    """Radix-4 digits from -2 to 1, lowest first, as {negative, double, single}."""
    codes = []
    rest = value
    for _ in range(count):
        current = (rest + 2) % 4 - 2
        codes.append((4 if current < 0 else 0) | (2 if current == -2 else 0)
                     | (1 if current in (1, -1) else 0))
        rest = (rest - current) // 4
    if rest != 0:
        raise ValueError(f"{value} needs more than {count} digits")
    return codes


def digit_value(codes):
    total = 0
    for position, code in enumerate(codes):
        magnitude = 2 if code & 2 else (1 if code & 1 else 0)
        total += (-magnitude if code & 4 else magnitude) * 4 ** position
    return total


def split_vector(vector):
    """vector = 2^(9+shift) x multiple + scale x factor, small multiples and factors."""
    for shift in range(3):
        unit = 1 << (9 + shift)
        for scale in SPLIT_SCALES:
            multiples = []
            factors = []
            for value in vector:
                for factor in range(-3, 4):
                    remainder = value - scale * factor
                    if remainder % unit == 0 and -3 <= remainder // unit <= 3:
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
    """Packed fields of one entry, or None for no fit."""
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

    divisor = 0
    for value in slope:
        divisor = math.gcd(divisor, value)
    dot[SLOPE_FACTOR] = [value // divisor for value in slope]

    chi_scale = 0
    if len(pattern) == 4:
        normal, chi_scale = model.chi2_vector(code)
        assert all(value % 2 == 0 for value in normal)
        dot[CHI_FACTOR] = [value // 2 for value in normal]

    # Reconstruct every coefficient from the digits before writing them
    fields = {
        "dot": [[signed_digits(value, 2) for value in line] for line in dot],
        "position_shift": position_shift,
        "position_scale": signed_digits(position_scale, 6),
        "drift_shift": drift_shift,
        "drift_scale": signed_digits(drift_scale, 6),
        "slope_scale": signed_digits(divisor, 6),
        "chi_scale": signed_digits(chi_scale, 8),
    }
    values = [[digit_value(codes) for codes in line] for line in fields["dot"]]
    for layer in range(4):
        rebuilt = (values[POSITION_MULTIPLE][layer] << (9 + position_shift)) \
            + digit_value(fields["position_scale"]) * values[POSITION_FACTOR][layer]
        assert rebuilt == position[layer]
        rebuilt = (values[DRIFT_MULTIPLE][layer] << (9 + drift_shift)) \
            + digit_value(fields["drift_scale"]) * values[DRIFT_FACTOR][layer]
        assert rebuilt == drift[layer]
        assert digit_value(fields["slope_scale"]) * values[SLOPE_FACTOR][layer] == slope[layer]
        if len(pattern) == 4:
            assert 2 * values[CHI_FACTOR][layer] == normal[pattern.index(layer)]
    if len(pattern) == 4:
        assert digit_value(fields["chi_scale"]) == chi_scale
    return fields


def pack(fields):
    """Concatenation in the order of the SystemVerilog entry, most significant first."""
    word = 0
    width = 0

    def push(value, bits):
        nonlocal word, width
        word = (word << bits) | value
        width += bits

    for line in reversed(fields["dot"]):
        for codes in reversed(line):
            for code in reversed(codes):
                push(code, 3)
    push(fields["position_shift"], 2)
    for code in reversed(fields["position_scale"]):
        push(code, 3)
    push(fields["drift_shift"], 2)
    for code in reversed(fields["drift_scale"]):
        push(code, 3)
    for code in reversed(fields["slope_scale"]):
        push(code, 3)
    for code in reversed(fields["chi_scale"]):
        push(code, 3)
    return word, width


def laterality_bits(pattern, code):
    bits = 0
    for index, layer in enumerate(pattern):
        bits |= ((code >> index) & 1) << layer
    return bits


def main():
    folder = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else \
        pathlib.Path(__file__).resolve().parent.parent / "rtl"
    rows = []
    width = 0
    for pattern in model.PATTERNS:
        mask = sum(1 << layer for layer in pattern)
        for code in range(1 << len(pattern)):
            fields = build_entry(pattern, code)
            if fields is None:
                continue
            word, width = pack(fields)
            select = (mask << 4) | laterality_bits(pattern, code)
            rows.append((select, word))

    dot_width = 6 * 4 * 2 * 3
    scale_width = width - dot_width
    lines = [
        "// ============================================================================",
        "// fit_coefficient_table.sv",
        "// Fit coefficients, generated by model/write_fit_table.py",
        "// ============================================================================",
        "",
        "module fit_coefficient_table (",
        "  input  logic [3:0]                layer_mask,",
        "  input  logic [3:0]                laterality,",
        "  output logic [5:0][3:0][1:0][2:0] dot_digit,",
        "  output logic [1:0]                position_shift,",
        "  output logic [5:0][2:0]           position_scale,",
        "  output logic [1:0]                drift_shift,",
        "  output logic [5:0][2:0]           drift_scale,",
        "  output logic [5:0][2:0]           slope_scale,",
        "  output logic [7:0][2:0]           chi_scale",
        ");",
        "",
        "  // Do not edit. Run model/write_fit_table.py after a change of the model.",
        "  // Position and drift vectors are 2^(9+shift) x multiple + scale x factor,",
        "  // slope vectors scale x factor, and chi-square takes n/2 and Kq. The six",
        "  // dot products are position multiple, position factor, drift multiple,",
        "  // drift factor, slope factor and n/2, with two digits per layer. Digits",
        "  // are radix-4 signed digits {negative, double, single}, lowest first.",
        "  // Uniform lateralities and patterns of fewer than three layers read 0.",
        f"  logic [{scale_width - 1}:0] scales;",
        "",
        "  // ---- Dot-product digits",
        "  always_comb begin",
        "    case ({layer_mask, laterality})",
    ]
    for select, word in rows:
        lines.append(f"      8'h{select:02x}:   dot_digit = {dot_width}'h{word >> scale_width:0{dot_width // 4}x};")
    lines += [
        "      default: dot_digit = '0;",
        "    endcase",
        "  end",
        "",
        "  // ---- Scales",
        "  always_comb begin",
        "    case ({layer_mask, laterality})",
    ]
    scale_digits = (scale_width + 3) // 4
    for select, word in rows:
        scale = word & ((1 << scale_width) - 1)
        lines.append(f"      8'h{select:02x}:   scales = {scale_width}'h{scale:0{scale_digits}x};")
    lines += [
        "      default: scales = '0;",
        "    endcase",
        "  end",
        "",
        "  assign {position_shift, position_scale, drift_shift, drift_scale, slope_scale, chi_scale} = scales;",
        "",
        "endmodule",
        "",
    ]
    (folder / "fit_coefficient_table.sv").write_text("\n".join(lines))


if __name__ == "__main__":
    main()
