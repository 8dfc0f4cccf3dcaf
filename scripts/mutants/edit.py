#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# INVARIANTS
RECORD_TREE = """
    always @(*) begin : proof_record_tree
        integer s;
        for (s = 1; s <= RECORD_STAGES; s = s + 1)
            if (record_valid[s] && ((record_dest[s] == DS_CHOLESKY) || (record_dest[s] == DS_INVERSE)))
                {check} (record_tree[s]);
    end
"""

RECORD_SCALED = """
    always @(*) begin : proof_record_scaled
        integer s;
        for (s = 1; s <= RECORD_STAGES; s = s + 1)
            if (record_valid[s] && record_tree[s] && record_buffer[s])
                {check} ((record_dest[s] == DS_CHOLESKY) || (record_dest[s] == DS_INVERSE));
    end
"""

# PH_DRAIN enters whatever phase drain_next names, so the induction needs the last term.
HANDOVER = """
    always @(*) begin : proof_handover
        if (phase == PH_R1)
            {check} (handover_half == 1'b0);
        if (phase == PH_R2)
            {check} (handover_half == codes[0]);
        {check} ((drain_next != PH_R1) && (drain_next != PH_R2));
    end
"""

PATTERN = """
    always @(*) begin : proof_pattern
        if (p_stream)
            {check} (p_stream_pattern_shadow == p_stream_pattern);
    end
"""

HOLD_WRITING = """
    always @(*) begin : proof_hold_writing
        if (rst_n)
            {check} (hold_writing_shadow == hold_writing);
    end
"""

BANK_ENABLE = """
    always @(*) begin : proof_bank_enable
        if (rst_n)
            {check} (bank_enable_shadow == bank_enable);
    end
"""

# Every word that the array or jd_bias_sinr takes from mf0 was read two cycles earlier.
MF0_FRESH = """
    reg proof_mf0_read;
    reg proof_mf0_fresh;

    always @(posedge clk) begin
        proof_mf0_read <= proof_mf0_enable & ~mf0_write;
        proof_mf0_fresh <= proof_mf0_read;
    end

    // Fields of operand_stage, from the low end: p_source, entry, p_issue, wb_shift_value,
    // scale_capture, init_diagonal, init_conj, init_source, init_load.
    always @(*) begin : proof_mf0
        integer s;
        reg     taken;
        if (mf0_write)
            {check} (proof_mf0_enable);
        for (s = 1; s <= 2; s = s + 1) begin
            taken = (operand_stage[s][8] && (operand_stage[s][2:0] == LOAD_MF0))
                || ((operand_stage[s][20 +: LANES] != NO_LANES) && (operand_stage[s][19:17] == INIT_MF0))
                || demap_flight[s-1];
            if (taken && (s == 1))
                {check} (proof_mf0_enable && !mf0_write);
            if (taken && (s == 2))
                {check} (proof_mf0_read);
        end
        if (array_load_valid && (array_load_source == LOAD_MF0))
            {check} (proof_mf0_fresh);
        if ((array_init_load != NO_LANES) && (array_init_source == INIT_MF0))
            {check} (proof_mf0_fresh);
        if (bias_valid)
            {check} (proof_mf0_fresh);
    end
"""

# A beat 0 before the first beat 3 after a reset reads a word loaded before that reset.
DIAGONAL = """
    reg proof_beat3_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            proof_beat3_seen <= 1'b0;
        else if (beat[3])
            proof_beat3_seen <= 1'b1;
    end

    always @(*) begin : proof_diagonal
        if (rst_n) begin
            {check} ((beat == 4'b0000) || (beat == 4'b0001) || (beat == 4'b0010) || (beat == 4'b0100) || (beat == 4'b1000));
            if (beat[0] && proof_beat3_seen)
                {check} (input_diagonal_shadow == input_diagonal);
        end
    end
"""

# SHADOW REGISTERS
# A "never reset" mutant keeps its flip-flop with the reset pin tied inactive. The shadow
# copy gets the register's next-state logic without the reset, and the gate copy reads it.
# R2 is entered only from R1, which sets p_stream_pattern to PL_INV_COLUMN, and R2 keeps it
# until it leaves. PH_DRAIN enters whatever phase drain_next names, hence the last term.
PATTERN_R2 = """
    always @(*) begin : proof_pattern_r2
        if (phase == PH_R2)
            {check} (p_stream_pattern[2] == 1'b0);
        {check} (drain_next != PH_R2);
    end
"""

# Bit 2 of p_stream_pattern written as a constant where R2 ends (block 0), where the RTL keeps it
R2_END = r"(PH_R2: begin\s+if \(block == 5'd0\) begin\s+phase_new = PH_DRAIN;\s+drain_next_new = PH_DEMAP;\s+p_stream_new = 1'b0;)"

# p_stream_pattern: the next state for both outcomes of advance is formed once more for the
# shadow, whose hold term reads the shadow, and the shadow loads it at every clock edge
PATTERN_SHADOW = [
    (r"(reg  \[2:0\] p_stream_pattern;)",
     r"\1\n    reg  [2:0] p_stream_pattern_shadow;\n    reg  [2:0] p_stream_pattern_shadow_new;\n    reg  [1:0][2:0] p_stream_pattern_shadow_outcome;", 1),
    (r"p_stream_pattern_new = p_stream_pattern;", r"\g<0>\n p_stream_pattern_shadow_new = p_stream_pattern_shadow;", 1),
    (r"p_stream_pattern_new = (PL_\w+);", r"\g<0>\n p_stream_pattern_shadow_new = \1;", 7),
    (r"p_stream_pattern_outcome\[outcome\] = p_stream_pattern_new;", r"\g<0>\n p_stream_pattern_shadow_outcome[outcome] = p_stream_pattern_shadow_new;", 1),
    (r"p_stream_pattern <= PL_INV_ROW;", r"\g<0>", 1),
    (r"p_stream_pattern <= p_stream_pattern_outcome\[advance\];", r"\g<0>", 1),
    (r"(    // DEMAPPING PHASE)", "    always @(posedge clk)\n        p_stream_pattern_shadow <= p_stream_pattern_shadow_outcome[advance];\n\n\\1", 1),
]
PATTERN_READS = [
    (r"p_start_pattern = p_stream_pattern;", "p_start_pattern = p_stream_pattern_shadow;", 1),
    (r"\(p_stream_pattern == PL_PIV_COLUMN\)", "(p_stream_pattern_shadow == PL_PIV_COLUMN)", 1),
]

# The hold term of the RTL's own register feeds only that register, which the gate copy keeps
# unread, so gold and gate agree on it.
PATTERN_HOLD = [r"p_stream_pattern_new = p_stream_pattern;"]

# hold_writing: loads hold_third at every clock edge, also while rst_n is low
HOLD_DECLARE = (r"(reg  hold_writing;)", r"\1\n    reg  hold_writing_shadow;\n    always @(posedge clk) hold_writing_shadow <= hold_third;", 1)
HOLD_READS = [
    (r"if \(hold_writing\) begin", "if (hold_writing_shadow) begin", 1),
    (r"~hold_third & ~hold_writing &", "~hold_third & ~hold_writing_shadow &", 1),
]

# bank_enable: loads its next state at every clock edge, also while rst_n is low
MACROS = r"(    // READ REGISTERS AT THE MACROS)"
BANK_SHADOW = [
    (r"bank_enable <= op_issue \? bank_enable_op : bank_enable_alone;", r"\g<0>", 1),
    (MACROS, "    reg [3:0] bank_enable_shadow;\n\n    always @(posedge clk)\n        bank_enable_shadow <= op_issue ? bank_enable_op : bank_enable_alone;\n\n\\1", 1),
]
BANK_ENABLE_READS = [
    (r"output reg  \[3:0\]         bank_enable,", "output wire [3:0]         bank_enable,", 1),
    (r"\bbank_enable <= ", "bank_enable_register <= ", 2),
    (MACROS, "    reg [3:0] bank_enable_register;\n\n    assign bank_enable = bank_enable_shadow;\n\n\\1", 1),
]

# mf0_enable: the pin stuck at 1, the register kept for the masks
MF0_ENABLE = [
    (r"output reg                mf0_enable,", "output wire               mf0_enable,", 1),
    (r"\bmf0_enable <= ", "mf0_enable_register <= ", 2),
    (r"(wire\s+proof_mf0_enable = )mf0_enable;", r"\1mf0_enable_register;", 1),
    (MACROS, "    reg mf0_enable_register;\n\n    assign mf0_enable = 1'b1;\n\n\\1", 1),
]

# Read ports of the macros: a word is loaded only by a read, as in the kit's model, and the
# memory is a free input, so that any word may be read in any cycle.
BANK_MACROS = [
    (r"input  wire \[127:0\]       bank_macro_data,", "input  wire [127:0]       proof_bank_memory,", 1),
    (MACROS, """    reg [127:0] bank_macro_data;

    always @(posedge clk) begin : proof_bank_macros
        integer b;
        for (b = 0; b < 4; b = b + 1)
            if (bank_enable[b] & ~bank_write[b])
                bank_macro_data[b*32 +: 32] <= proof_bank_memory[b*32 +: 32];
    end

\\1""", 1),
]
MF0_MACRO = [
    (r"input  wire \[31:0\]        mf0_macro_data,", "input  wire [31:0]        proof_mf0_memory,", 1),
    (MACROS, """    reg [31:0] mf0_macro_data;
    wire       proof_mf0_enable = mf0_enable;

    always @(posedge clk)
        if (mf0_enable & ~mf0_write)
            mf0_macro_data <= proof_mf0_memory;

\\1""", 1),
]

# input_diagonal: loads bias_diagonal at every clock edge
DIAGONAL_DECLARE = (r"(reg  \[15:0\] input_diagonal;)", r"\1\n    reg  [15:0] input_diagonal_shadow;\n    always @(posedge clk) input_diagonal_shadow <= bias_diagonal;", 1)
DIAGONAL_READS = [(r"\{input_diagonal\[15\], input_diagonal\}", "{input_diagonal_shadow[15], input_diagonal_shadow}", 1)]

# MASKED OUTPUTS
# In the first cycle of a reset, a stale hold_writing of the mutant reaches the write requests
# and through them the bank address and write-data registers, while the bank enables are held
# low. These pins are compared only when the macro takes them. The masked step compares ports
# and registers only, so the logic between needs no list.
HOLD_SEEN = """
    (* keep *) wire [35:0]  proof_bank_address = bank_address & {{9{bank_enable[3]}}, {9{bank_enable[2]}}, {9{bank_enable[1]}}, {9{bank_enable[0]}}};
    (* keep *) wire [127:0] proof_bank_write_data = bank_write_data & {{32{bank_write[3]}}, {32{bank_write[2]}}, {32{bank_write[1]}}, {32{bank_write[0]}}};
"""

HOLD_UNMATCHED = ["bank_address", "bank_write_data"]

# A stale bank_enable in the first cycle of a reset makes the macro read, never write, so only
# the word held in bank_data differs until the next read. It is compared when it was read two
# cycles earlier.
BANK_SEEN = """
    reg [3:0] proof_bank_read;
    reg [3:0] proof_bank_fresh;

    always @(posedge clk) begin
        proof_bank_read <= rst_n ? (bank_enable & ~bank_write) : 4'd0;
        proof_bank_fresh <= proof_bank_read;
    end

    (* keep *) wire [3:0]   proof_bank_enable_pin = rst_n ? bank_enable : 4'd0;
    (* keep *) wire [3:0]   proof_bank_write_pin = bank_enable & bank_write;
    (* keep *) wire [127:0] proof_bank_data = bank_data & {{32{proof_bank_fresh[3]}}, {32{proof_bank_fresh[2]}}, {32{proof_bank_fresh[1]}}, {32{proof_bank_fresh[0]}}};
"""

BANK_UNMATCHED = ["bank_enable", "bank_macro_data", "bank_data", "array_bank_data"]

# With mf0_enable stuck at 1 the macro reads in every cycle without a write. The write enable
# of port B is compared in every cycle, the read word only when it is fresh.
MF0_SEEN = """
    (* keep *) wire        proof_mf0_write_pin = mf0_enable & mf0_write;
    (* keep *) wire [31:0] proof_mf0_data = proof_mf0_fresh ? mf0_data : 32'd0;
"""

MF0_UNMATCHED = ["mf0_enable", "mf0_macro_data", "mf0_data", "array_mf0_data", "bias_x0"]

# A reset breaks the cadence of the shared multiplier, whose partial products have no reset,
# and the first beat 0 reads a diagonal word loaded before the reset. Counted from the reset,
# each word of the product path agrees from a fixed cycle on, and no valid bit is set before
# that word is used. The demapper words are compared only with demap_valid.
SETTLE = """
    reg       proof_reset_seen;
    reg [4:0] proof_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            proof_reset_seen <= 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            proof_count <= 5'd0;
        else if (proof_count != 5'd31)
            proof_count <= proof_count + 5'd1;
    end

    always @(*) begin : proof_settle
        if (rst_n && proof_reset_seen) begin
            if (proof_count != 5'd31)
                {check} (beat == (4'b0001 << proof_count[1:0]));
            if (input_valid)
                {check} (proof_count >= 5'd4);
            if (middle_valid)
                {check} (proof_count >= 5'd8);
            if (late_valid)
                {check} (proof_count >= 5'd12);
            if (final_valid)
                {check} (proof_count >= 5'd16);
            if (demap_valid)
                {check} (proof_count >= 5'd20);
        end
    end
"""

DIAGONAL_SEEN = """
    (* keep *) wire [22:0] proof_partial_low = (proof_count >= 5'd19) ? partial_low : 23'd0;
    (* keep *) wire [22:0] proof_partial_middle = (proof_count >= 5'd19) ? partial_middle : 23'd0;
    (* keep *) wire [21:0] proof_partial_high = (proof_count >= 5'd19) ? partial_high : 22'd0;
    (* keep *) wire [31:0] proof_noise_product = (proof_count >= 5'd6) ? noise_product : 32'd0;
    (* keep *) wire [15:0] proof_inverse = (proof_count >= 5'd3) ? inverse : 16'd0;
    (* keep *) wire [15:0] proof_gain = (proof_count >= 5'd5) ? gain : 16'd0;
    (* keep *) wire [14:0] proof_u = (proof_count >= 5'd7) ? u : 15'd0;
    (* keep *) wire [15:0] proof_beta = (proof_count >= 5'd8) ? beta : 16'd0;
    (* keep *) wire [11:0] proof_threshold = (proof_count >= 5'd9) ? threshold : 12'd0;
    (* keep *) wire [4:0]  proof_shift = (proof_count >= 5'd9) ? shift : 5'd0;
    (* keep *) wire [11:0] proof_late_threshold = (proof_count >= 5'd12) ? late_threshold : 12'd0;
    (* keep *) wire [4:0]  proof_late_shift = (proof_count >= 5'd12) ? late_shift : 5'd0;
    (* keep *) wire [11:0] proof_final_threshold = (proof_count >= 5'd16) ? final_threshold : 12'd0;
    (* keep *) wire [4:0]  proof_final_shift = (proof_count >= 5'd16) ? final_shift : 5'd0;
    (* keep *) wire [15:0] proof_demap_gain = (proof_count >= 5'd8) ? demap_gain : 16'd0;
    (* keep *) wire [26:0] proof_demap_threshold = (proof_count >= 5'd20) ? demap_threshold : 27'd0;
    (* keep *) wire [4:0]  proof_demap_shift = (proof_count >= 5'd20) ? demap_shift : 5'd0;
    (* keep *) wire [15:0] proof_seen_gain = demap_valid ? demap_gain : 16'd0;
    (* keep *) wire [26:0] proof_seen_threshold = demap_valid ? demap_threshold : 27'd0;
    (* keep *) wire [4:0]  proof_seen_shift = demap_valid ? demap_shift : 5'd0;
"""

DIAGONAL_UNMATCHED = [
    "input_diagonal", "input_diagonal_shadow", "multiplier_left", "multiplier_right",
    "partial_low", "partial_middle", "partial_high", "product", "noise_product", "inverse", "gain",
    "noise_scaled", "noise_rounded", "u_next", "u", "beta", "pairs", "normal", "threshold_product",
    "threshold", "shift", "late_threshold", "late_shift", "final_threshold", "final_shift",
    "demap_gain", "demap_threshold", "demap_shift",
]

# CASES
# gold is the RTL, gate the mutant, inv the RTL with the invariant as assertions. Every edit
# is a regular expression that must match an exact number of times, so a moved line does not
# matter and a rewritten one stops the proof.
SEQUENCER = "rtl/jd_sequencer.v"
BIAS = "rtl/jd_bias_sinr.v"

CASES = {
    # record_tree[10] stuck at 1 in sc_third
    "sc_third": {
        "file": SEQUENCER,
        "module": "jd_sequencer",
        "mutation": [(r"wire sc_third = record_valid\[10\] & record_tree\[10\] & ", "wire sc_third = record_valid[10] & 1'b1 & ", 1)],
        "invariant": RECORD_TREE,
    },
    # record_dest[7] == DS_CHOLESKY stuck at 1 in clear_scaled
    "clear_scaled": {
        "file": SEQUENCER,
        "module": "jd_sequencer",
        "mutation": [(r"(wire clear_scaled = record_valid\[7\] & record_tree\[7\] & record_buffer\[7\] & )\(\(record_dest\[7\] == DS_CHOLESKY\) \| ",
                      r"\1(1'b1 | ", 1)],
        "invariant": RECORD_SCALED,
    },
    # handover_half stuck at 0 in the op half of R1
    "op_half": {
        "file": SEQUENCER,
        "module": "jd_sequencer",
        "mutation": [(r"(PH_R1: begin\s+op_want = 1'b1;\s+op_half = )handover_half \^ unit_index\[0\];",
                      r"\1unit_index[0];", 1)],
        "invariant": HANDOVER,
    },
    # p_stream_pattern never reset
    "stream_pattern": {
        "register": "p_stream_pattern",
        "file": SEQUENCER,
        "module": "jd_sequencer",
        "shadow": PATTERN_SHADOW,
        "mutation": PATTERN_READS,
        "hold": PATTERN_HOLD,
        "invariant": PATTERN,
    },
    # bit 2 of p_stream_pattern stuck at 0 where R2 ends (block 0)
    "stream_pattern_r2": {
        "file": SEQUENCER,
        "module": "jd_sequencer",
        "mutation": [(R2_END, r"\1\n p_stream_pattern_new[2] = 1'b0;", 1)],
        "invariant": PATTERN_R2,
    },
    # hold_writing never reset
    "hold_writing": {
        "register": "hold_writing",
        "file": SEQUENCER,
        "module": "jd_sequencer",
        "shadow": [HOLD_DECLARE],
        "mutation": HOLD_READS,
        "invariant": HOLD_WRITING,
        "observe": HOLD_SEEN,
        "unmatched": HOLD_UNMATCHED,
        "steps": ["invariant", "masked"],
    },
    # bank_enable never reset
    "bank_enable": {
        "register": "bank_enable_register",
        "file": SEQUENCER,
        "module": "jd_sequencer",
        "shadow": BANK_SHADOW + BANK_MACROS,
        "mutation": BANK_ENABLE_READS,
        "invariant": BANK_ENABLE,
        "observe": BANK_SEEN,
        "unmatched": BANK_UNMATCHED,
        "steps": ["invariant", "masked"],
    },
    # mf0_enable stuck at 1
    "mf0_enable": {
        "file": SEQUENCER,
        "module": "jd_sequencer",
        "shadow": MF0_MACRO,
        "mutation": MF0_ENABLE,
        "invariant": MF0_FRESH,
        "observe": MF0_SEEN,
        "unmatched": MF0_UNMATCHED,
        "steps": ["invariant", "masked"],
    },
    # beat[3] stuck at 1 as the load condition of input_diagonal
    "input_diagonal": {
        "register": "input_diagonal",
        "file": BIAS,
        "module": "jd_bias_sinr",
        "shadow": [DIAGONAL_DECLARE],
        "mutation": DIAGONAL_READS,
        "invariant": DIAGONAL,
        "steps": ["invariant"],
    },
    # The same mutant at the outputs of jd_bias_sinr, with the demapper words compared
    # under demap_valid: undecided, not in the default set
    "input_diagonal_outputs": {
        "register": "input_diagonal",
        "file": BIAS,
        "module": "jd_bias_sinr",
        "shadow": [DIAGONAL_DECLARE],
        "mutation": DIAGONAL_READS,
        "invariant": DIAGONAL + SETTLE,
        "observe": DIAGONAL_SEEN,
        "unmatched": DIAGONAL_UNMATCHED,
        "steps": ["invariant", "masked_deep"],
    },
    # Seen to fail: sc_third without its invariant
    "sc_third_bare": {
        "file": SEQUENCER,
        "module": "jd_sequencer",
        "mutation": [(r"wire sc_third = record_valid\[10\] & record_tree\[10\] & ", "wire sc_third = record_valid[10] & 1'b1 & ", 1)],
        "invariant": "",
        "steps": ["equivalence"],
    },
    # Seen to fail: p_stream_pattern never reset, without its invariant
    "stream_pattern_bare": {
        "register": "p_stream_pattern",
        "file": SEQUENCER,
        "module": "jd_sequencer",
        "shadow": PATTERN_SHADOW,
        "mutation": PATTERN_READS,
        "hold": PATTERN_HOLD,
        "invariant": "",
        "steps": ["equivalence"],
    },
    # Seen to fail: hold_writing with the bank address and data compared in every cycle
    "hold_writing_unmasked": {
        "register": "hold_writing",
        "file": SEQUENCER,
        "module": "jd_sequencer",
        "shadow": [HOLD_DECLARE],
        "mutation": HOLD_READS,
        "invariant": HOLD_WRITING,
        "unmatched": [],
        "steps": ["masked"],
    },
    # Seen to fail: bank_enable with the read words compared in every cycle
    "bank_enable_unmasked": {
        "register": "bank_enable_register",
        "file": SEQUENCER,
        "module": "jd_sequencer",
        "shadow": BANK_SHADOW + BANK_MACROS,
        "mutation": BANK_ENABLE_READS,
        "invariant": BANK_ENABLE,
        "observe": BANK_SEEN,
        "unmatched": BANK_UNMATCHED[:2],
        "steps": ["masked"],
    },
    # Seen to fail: mf0_enable with the read word compared in every cycle
    "mf0_enable_unmasked": {
        "file": SEQUENCER,
        "module": "jd_sequencer",
        "shadow": MF0_MACRO,
        "mutation": MF0_ENABLE,
        "invariant": MF0_FRESH,
        "observe": MF0_SEEN,
        "unmatched": MF0_UNMATCHED[:2],
        "steps": ["masked"],
    },
    # Seen to fail: the same bit stuck at 1, which is not redundant
    "stream_pattern_r2_bad": {
        "file": SEQUENCER,
        "module": "jd_sequencer",
        "mutation": [(R2_END, r"\1\n p_stream_pattern_new[2] = 1'b1;", 1)],
        "invariant": PATTERN_R2,
    },
    # Seen to fail: handover_half stuck at 1, which is not redundant
    "op_half_bad": {
        "file": SEQUENCER,
        "module": "jd_sequencer",
        "mutation": [(r"(PH_R1: begin\s+op_want = 1'b1;\s+op_half = )handover_half \^ unit_index\[0\];",
                      r"\1~unit_index[0];", 1)],
        "invariant": HANDOVER,
    },
}


def apply(text, edits, where):
    for pattern, replacement, count in edits:
        text, made = re.subn(pattern, replacement, text)
        if made != count:
            sys.exit(f"edit.py: {where}: '{pattern}' matched {made} times, expected {count}")
    return text


def check_reads(text, register, hold):
    for match in re.finditer(rf"\b{register}\b", text):
        line_start = text.rfind("\n", 0, match.start()) + 1
        line = text[line_start:text.find("\n", match.end())]
        if re.match(r"\s*reg\b", line) or re.match(r"\s*<=", text[match.end():]):
            continue
        if any(re.fullmatch(pattern, line.strip()) for pattern in hold):
            continue
        sys.exit(f"edit.py: {register} is still read in the gate copy: {line.strip()}")


def add_before_end(text, block):
    position = text.rfind("endmodule")
    if position < 0:
        sys.exit("edit.py: no endmodule")
    return text[:position] + block + text[position:]


def rename(text, old, new):
    text, made = re.subn(rf"\bmodule {old}\b", f"module {new}", text)
    if made != 1:
        sys.exit(f"edit.py: module {old} found {made} times")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("out")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    case = CASES[args.case]
    source = (pathlib.Path(args.root) / case["file"]).read_text()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The design's own assertions are left to the bench: they speak of the neighbours'
    # handshakes, which are free inputs here.
    source = re.sub(r"\bassert \(", "if (1'b0) assert (", source)
    base = apply(source, case.get("shadow", []), "shadow")
    gate = apply(base, case["mutation"], "mutation")
    if "register" in case:
        check_reads(gate, case["register"], case.get("hold", []))

    # Gold and gate assume the invariant that inv.v proves.
    assume = case["invariant"].format(check="assume") + case.get("observe", "")
    out.joinpath("unmatched.txt").write_text("".join(name + "\n" for name in case.get("unmatched", [])))
    out.joinpath("gold.v").write_text(rename(add_before_end(base, assume), case["module"], "gold"))
    out.joinpath("gate.v").write_text(rename(add_before_end(gate, assume), case["module"], "gate"))
    out.joinpath("steps").write_text("\n".join(case.get("steps", ["invariant", "equivalence"])) + "\n")
    out.joinpath("inv.v").write_text(rename(add_before_end(base, case["invariant"].format(check="assert")), case["module"], "inv"))


if __name__ == "__main__":
    main()
