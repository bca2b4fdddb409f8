#!/usr/bin/env python3
"""Prove that the survivors of the mutants checks change no output of the block."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The mutants of release 1.0 were drawn on the RTL of release 1.1, which release
# 1.2 changed in some of these modules, so their proofs read that release's
# files from its commit. The mutants of release 1.2 read the work tree.
RELEASE_1_1 = "475b49f"


def rtl_text(name, commit):
    if commit is None:
        return (ROOT / "rtl" / name).read_text()
    return subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:rtl/{name}"],
                          check=True, capture_output=True, text=True).stdout

sys.path.insert(0, str(ROOT / "scripts"))
from period import read_periods  # noqa: E402

# Between two rising edges of ring_clk fall as many rising edges of clk as the
# periods allow, 4 or 5 at 833 ps and 4.0 ns.
PERIODS = read_periods(ROOT / "constraints" / "csb_period.tcl")
CLK_RISES_LEAST = int(PERIODS["ring_clk"] // PERIODS["clk"])
CLK_RISES_MOST = -int(-PERIODS["ring_clk"] // PERIODS["clk"])
CLOCK_RATIO = """
    reg       clk_before = 1'b0;
    reg       ring_before = 1'b0;
    reg [3:0] clk_rises = 4'd0;
    reg       ring_seen = 1'b0;
    wire      clk_rise = clk && !clk_before;
    wire      ring_rise = ring_clk && !ring_before;

    always @($global_clock) begin
        clk_before <= clk;
        ring_before <= ring_clk;
        if (ring_rise) begin
            clk_rises <= 4'd0;
            ring_seen <= 1'b1;
        end else if (clk_rise && clk_rises != 4'd15) begin
            clk_rises <= clk_rises + 4'd1;
        end
    end

    always @(*) begin
        if (ring_rise && ring_seen) begin
            assume (clk_rises + clk_rise >= LEAST && clk_rises + clk_rise <= MOST);
        end
    end
"""

# the station of a bank with its reset sweep, which holds core_ready low after a core reset
STATION = """
module station_side (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [2:0]  station,
    input  wire        ring_in_valid,
    input  wire [63:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [63:0] ring_out_data,
    output wire        access_valid,
    output wire        access_write,
    output wire [15:0] access_address,
    output wire [31:0] access_wdata,
    input  wire        access_done,
    input  wire        access_error,
    input  wire [31:0] access_rdata
);

    wire       sweeping;
    wire [6:0] sweep_address;
    wire       sweep_done;
    wire       ready;

    csb_bank_reset_sweep u_reset_sweep (
        .clk      (clk),
        .rst_n    (rst_n),
        .sweeping (sweeping),
        .address  (sweep_address),
        .done     (sweep_done),
        .ready    (ready)
    );

    csb_ring_station u_ring_station (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .station        (station),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .clk            (clk),
        .rst_n          (rst_n),
        .core_ready     (sweep_done),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_error   (access_error),
        .access_rdata   (access_rdata)
    );

endmodule
"""

STATION_PORTS = """
    input wire clk, input wire rst_n, input wire ring_clk, input wire ring_rst_n, input wire [2:0] station,
    input wire ring_in_valid, input wire [63:0] ring_in_data, input wire access_done, input wire access_error,
    input wire [31:0] access_rdata
"""


def station_instance(side):
    return f"""
    wire        {side}_out_valid;
    wire [63:0] {side}_out_data;
    wire        {side}_valid;
    wire        {side}_write;
    wire [15:0] {side}_address;
    wire [31:0] {side}_wdata;

    station_side{'' if side == 'a' else '_b'} u_{side} (
        .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .station (station),
        .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
        .ring_out_valid ({side}_out_valid), .ring_out_data ({side}_out_data),
        .access_valid ({side}_valid), .access_write ({side}_write), .access_address ({side}_address),
        .access_wdata ({side}_wdata), .access_done (access_done), .access_error (access_error),
        .access_rdata (access_rdata)
    );
"""


# a mutant station drives the ring and the access port as the original does, and the same
# access fields wherever access_valid is high
STATION_MITER = f"""
module miter ({STATION_PORTS});
{station_instance('a')}
{station_instance('b')}
{{ratio}}
    always @(*) begin
        assert (a_out_valid == b_out_valid && a_out_data == b_out_data && a_valid == b_valid
                && (!a_valid || {{a_write, a_address, a_wdata}} == {{b_write, b_address, b_wdata}}));
    end

endmodule
"""

# the original station keeps access_valid high until access_done or a core reset, and the
# access fields with it
STATION_HOLDS = f"""
module miter ({STATION_PORTS});
{station_instance('a')}
    reg        was_valid = 1'b0;
    reg        was_done = 1'b0;
    reg        was_running = 1'b0;
    reg [48:0] was_fields = 49'd0;

    always @(posedge clk) begin
        was_valid <= a_valid;
        was_done <= access_done;
        was_running <= rst_n;
        was_fields <= {{a_write, a_address, a_wdata}};
    end

    always @(*) begin
        assert (!was_valid || ({{a_write, a_address, a_wdata}} == was_fields
                               && (a_valid || was_done || !was_running)));
    end

endmodule
"""

REGISTER_PORTS = """
    input wire clk, input wire rst_n, input wire ready, input wire access_valid,
    input wire a_write, input wire [15:0] a_address, input wire [31:0] a_wdata,
    input wire b_write, input wire [15:0] b_address, input wire [31:0] b_wdata,
    input wire requantize_running, input wire [3:0] saturated,
    input wire [3:0] ring_grant, input wire [3:0] ring_done, input wire [103:0] ring_data,
    input wire [575:0] profile_values
"""


def register_instance(side):
    suffix = "" if side == "a" else "_b"
    return f"""
    wire         {side}_done;
    wire         {side}_error;
    wire [31:0]  {side}_rdata;
    wire [3:0]   {side}_profile_write;
    wire [2:0]   {side}_profile_register;
    wire [17:0]  {side}_profile_data;
    wire         {side}_requantize;
    wire [3:0]   {side}_request;
    wire [7:0]   {side}_queue;
    wire         {side}_ring_write;
    wire [3:0]   {side}_ring_profile;

    csb_bank_registers{suffix} #(
        .PROFILES (4)
    ) u_{side}_registers (
        .clk (clk), .rst_n (rst_n), .access_valid (access_valid), .access_write ({side}_write),
        .access_address ({side}_address), .access_wdata ({side}_wdata), .access_done ({side}_done),
        .access_error ({side}_error), .access_rdata ({side}_rdata), .ready (ready),
        .requantize_running (requantize_running), .saturated (saturated), .profile_values (profile_values),
        .profile_write ({side}_profile_write), .profile_register ({side}_profile_register),
        .profile_data ({side}_profile_data), .requantize_start ({side}_requantize), .ring_request ({side}_request),
        .ring_queue ({side}_queue), .ring_write ({side}_ring_write), .ring_profile ({side}_ring_profile),
        .ring_grant (ring_grant), .ring_done (ring_done), .ring_data (ring_data)
    );
"""


REGISTER_OUTPUTS = """{a_done, a_error, a_rdata, a_requantize, a_request, a_queue, a_ring_write, a_ring_profile}
                == {b_done, b_error, b_rdata, b_requantize, b_request, b_queue, b_ring_write, b_ring_profile}"""

# the registers read the access fields only while access_valid is high, when access_valid
# behaves as the station drives it
REGISTERS_IGNORE = f"""
module miter ({REGISTER_PORTS});
{register_instance('a')}
{register_instance('b').replace('csb_bank_registers_b', 'csb_bank_registers')}
    reg was_valid = 1'b0;
    reg was_done = 1'b0;
    reg was_running = 1'b0;

    always @(posedge clk) begin
        was_valid <= access_valid;
        was_done <= a_done;
        was_running <= rst_n;
    end

    always @(*) begin
        if (access_valid) begin
            assume ({{a_write, a_address, a_wdata}} == {{b_write, b_address, b_wdata}});
        end
        if (was_valid) begin
            assume (access_valid || was_done || !was_running);
        end
    end

    always @(*) begin
        assert ({REGISTER_OUTPUTS}
                && {{a_profile_write, a_profile_register, a_profile_data}}
                   == {{b_profile_write, b_profile_register, b_profile_data}});
    end

endmodule
"""

# a mutant of the registers behaves as the original for every access that the station can
# present (as the station proof shows), where the profiles read the register number only in a
# cycle with a profile write
REGISTERS_MITER = f"""
module miter ({REGISTER_PORTS});
{register_instance('a')}
{register_instance('b')}
    reg        was_valid = 1'b0;
    reg        was_done = 1'b0;
    reg        was_running = 1'b0;
    reg [48:0] was_fields = 49'd0;

    always @(posedge clk) begin
        was_valid <= access_valid;
        was_done <= a_done;
        was_running <= rst_n;
        was_fields <= {{a_write, a_address, a_wdata}};
    end

    always @(*) begin
        assume ({{a_write, a_address, a_wdata}} == {{b_write, b_address, b_wdata}});
        if (was_valid) begin
            assume ({{a_write, a_address, a_wdata}} == was_fields && (access_valid || was_done || !was_running));
        end
    end

    always @(*) begin
        assert ({REGISTER_OUTPUTS}
                && {{a_profile_write, a_profile_data}} == {{b_profile_write, b_profile_data}}
                && (a_profile_write == 4'd0 || a_profile_register == b_profile_register));
    end

endmodule
"""


# the kit's clock gate, a latch that is open while CLK is low and an AND
CLOCK_GATE = """
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enabled;

    always @(*) begin
        if (!CLK) begin
            enabled = ENA || SE;
        end
    end

    assign GCLK = CLK && enabled;

endmodule
"""

# the bank's arbiter grants a source only while that source offers a head
ARBITER_GRANTS = """
module miter (
    input wire clk, input wire rst_n, input wire enable, input wire admit, input wire write_enable,
    input wire [6:0] write_address, input wire [4:0] source_valid, input wire [39:0] source_queue,
    input wire [59:0] source_delta, input wire requantize_start, input wire ring_valid, input wire [7:0] ring_queue
);

    wire [4:0]  source_grant;
    wire        requantize_running;
    wire        ring_grant;
    wire        read_clock_enable;
    wire        issue;
    wire [7:0]  issue_queue;
    wire [11:0] issue_delta;

    csb_bank_arbiter u_arbiter (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .enable (enable), .admit (admit),
        .write_enable (write_enable), .write_address (write_address), .source_valid (source_valid),
        .source_queue (source_queue), .source_delta (source_delta), .source_grant (source_grant),
        .requantize_start (requantize_start), .requantize_running (requantize_running), .ring_valid (ring_valid),
        .ring_queue (ring_queue), .ring_grant (ring_grant), .read_clock_enable (read_clock_enable),
        .issue (issue), .issue_queue (issue_queue), .issue_delta (issue_delta)
    );

    always @(*) begin
        assert ((source_grant & ~source_valid) == 5'd0);
    end

endmodule
"""

# events of lane 1 in the bank's input register and queue, counted at the ports of the input block from
# the first core reset on
INPUT_HELD = """
    reg       reset_seen = 1'b0;
    reg [3:0] held = 4'd0;

    always @(posedge clk) begin
        if (!bank_reset_n) begin
            reset_seen <= 1'b1;
            held <= 4'd0;
        end else begin
            held <= held + {3'd0, in_valid && in_queue[1:0] == 2'd1} - {3'd0, grant[1] && head_valid[1]};
        end
    end
"""

INPUT_WIRES = """
    wire [3:0]  {side}in_credit;
    wire [3:0]  {side}head_valid;
    wire [31:0] {side}head_queue;
    wire [47:0] {side}head_delta;
"""


def input_instance(side):
    return f"""
    csb_bank_input{'_b' if side else ''} u_{side or 'a_'}input (
        .clk (clk), .rst_n (bank_reset_n), .scan_en (1'b0), .in_valid (in_valid), .in_queue (in_queue),
        .in_delta (in_delta), .in_credit ({side}in_credit), .grant (grant), .head_valid ({side}head_valid),
        .head_queue ({side}head_queue), .head_delta ({side}head_delta)
    );
"""


# the top's channel to one source of a bank, with the reset registers of both levels, never leaves more
# events of lane 1 in the bank's input register and queue than the queue's 4 entries
INPUT_CREDITS = f"""
module miter (
    input wire clk, input wire rst_n, input wire push_valid, input wire [9:0] push_queue,
    input wire [11:0] push_delta, input wire [3:0] grant
);

    reg top_reset_n = 1'b0;
    reg bank_reset_n = 1'b0;

    always @(posedge clk) begin
        top_reset_n <= rst_n;
        bank_reset_n <= rst_n;
    end

    wire        in_valid;
    wire [9:0]  in_queue;
    wire [11:0] in_delta;
    wire        freed;
{INPUT_WIRES.format(side='')}
    csb_top_channel u_channel (
        .clk (clk), .rst_n (top_reset_n), .scan_en (1'b0), .push_valid (push_valid), .push_queue (push_queue),
        .push_delta (push_delta), .out_valid (in_valid), .out_queue (in_queue), .out_delta (in_delta),
        .bank_credit (in_credit), .freed (freed)
    );
{input_instance('')}{INPUT_HELD}
    always @(*) begin
        assume (!grant[1] || head_valid[1]);
        assert (!reset_seen || held <= 4'd4);
    end

endmodule
"""

# a mutant input block presents the heads and credits of the original wherever the arbiter grants only
# offered heads and lane 1 holds no more events than its queue's entries
INPUT_QUEUE = f"""
module miter (
    input wire clk, input wire rst_n, input wire in_valid, input wire [9:0] in_queue,
    input wire [11:0] in_delta, input wire [3:0] grant
);

    reg bank_reset_n = 1'b0;

    always @(posedge clk) begin
        bank_reset_n <= rst_n;
    end
{INPUT_WIRES.format(side='')}{INPUT_WIRES.format(side='b_')}{input_instance('')}{input_instance('b_')}{INPUT_HELD}
    always @(*) begin
        assume ((grant & ~head_valid) == 4'd0);
        if (reset_seen) begin
{{bound}}            assert ({{in_credit, head_valid, head_queue, head_delta}}
                    == {{b_in_credit, b_head_valid, b_head_queue, b_head_delta}});
        end
    end

endmodule
"""


STATION_FILES = ["csb_ring_station.v", "csb_sync.v", "csb_bank_reset_sweep.v"]
REGISTER_FILES = ["csb_bank_registers.v"]
ARBITER_FILES = ["csb_bank_arbiter.v", "csb_clock_gate.v"]
INPUT_FILES = ["csb_bank_input.v", "csb_bank_input_fifo.v", "csb_clock_gate.v"]
CHANNEL_FILES = ["csb_top_channel.v"]

CAPTURE = "wire capture = core_state == CORE_IDLE && !flush_request_sync && request_sync;"
PROFILE_LOAD = ("            profile_register <= access_address[2:0];\n"
                "            profile_data <= access_wdata[17:0];\n        end\n")
PROFILE_LOAD_INVERTED = ("            profile_data <= access_wdata[17:0];\n        end\n"
                         "        if (!(state == EXECUTE && select_profile && access_write)) begin\n"
                         "            profile_register <= access_address[2:0];\n        end\n")
LANE_WAITING = "lane_waiting[entry_queue[index][1:0]] = 1'b1;"

# mutants: the commit of their sources (None for the work tree), their edits (the file, the text replaced
# and its replacement) and the proofs that cover them
MUTANTS = {
    "capture_without_request": (
        RELEASE_1_1,
        [("csb_ring_station.v", CAPTURE, CAPTURE.replace("request_sync;", "1'b1;"))],
        ["station", "station_holds", "registers_ignore"],
    ),
    "write_data_every_cycle": (
        RELEASE_1_1,
        [("csb_ring_station.v", "            access_wdata <= held_body[31:0];\n        end\n",
          "        end\n        access_wdata <= held_body[31:0];\n")],
        ["station", "station_holds", "registers_ignore"],
    ),
    "profile_register_inverted": (
        RELEASE_1_1,
        [("csb_bank_registers.v", PROFILE_LOAD, PROFILE_LOAD_INVERTED)],
        ["station_holds", "registers"],
    ),
    "lane_waiting_entry2_reads_entry0": (
        RELEASE_1_1,
        [("csb_top_channel.v", LANE_WAITING, LANE_WAITING.replace("[index]", "[index == 2 ? 0 : index]"))],
        ["channel"],
    ),
    # not equivalent, for a proof that must fail
    "lane_waiting_entry0_reads_entry2": (
        RELEASE_1_1,
        [("csb_top_channel.v", LANE_WAITING, LANE_WAITING.replace("[index]", "[index == 0 ? 2 : index]"))],
        ["channel"],
    ),
    "capture_inverted": (
        RELEASE_1_1,
        [("csb_ring_station.v", CAPTURE,
          "wire capture = !(core_state == CORE_IDLE && !flush_request_sync && request_sync);")],
        ["station"],
    ),
    # release 1.2, whose station, bank registers and reset sweep are those of release 1.1
    "capture_request_stuck": (
        None,
        [("csb_ring_station.v", CAPTURE, CAPTURE.replace("request_sync;", "1'b1;"))],
        ["station", "station_holds", "registers_ignore"],
    ),
    "profile_condition_inverted": (
        None,
        [("csb_bank_registers.v", PROFILE_LOAD, PROFILE_LOAD_INVERTED)],
        ["station_holds", "registers"],
    ),
    # the clock of slot 0 in the input queue of lane 1 inverted at its gate
    "slot_clock_inverted": (
        None,
        [("csb_bank_input_fifo.v", "module csb_bank_input_fifo (",
          "module csb_bank_input_fifo #(\n    parameter INVERTED = 0\n) ("),
         ("csb_bank_input_fifo.v", "            csb_clock_gate u_clock_gate (\n                .clk       (clk),",
          "            csb_clock_gate u_clock_gate (\n                .clk       (INVERTED && slot == 0 ? !clk : clk),"),
         ("csb_bank_input.v", "            csb_bank_input_fifo u_fifo (",
          "            csb_bank_input_fifo #(\n                .INVERTED (lane == 1)\n            ) u_fifo (")],
        ["arbiter_grants", "input_credits", "input_queue"],
    ),
}

DEFAULT = ["capture_without_request", "write_data_every_cycle", "profile_register_inverted",
           "lane_waiting_entry2_reads_entry0", "capture_request_stuck", "profile_condition_inverted",
           "slot_clock_inverted"]


def renamed(text, names):
    return re.sub(r"\b(" + "|".join(names) + r")\b", r"\1_b", text)


def build(kind, mutant, commit):
    edits = MUTANTS[mutant][1] if mutant else []

    def source(files):
        return "".join(rtl_text(name, commit) for name in files)

    def mutated(files):
        texts = {name: rtl_text(name, commit) for name in files}
        for name, old, new in edits:
            if name in texts:
                assert texts[name].count(old) == 1, f"{mutant}: the text to replace is not found once in {name}"
                texts[name] = texts[name].replace(old, new)
        return "".join(texts.values())

    if kind == "station":
        golden = STATION + source(STATION_FILES)
        candidate = renamed(STATION + mutated(STATION_FILES), ["station_side", "csb_ring_station", "csb_sync",
                                                               "csb_bank_reset_sweep"])
        ratio = CLOCK_RATIO.replace("LEAST", str(CLK_RISES_LEAST)).replace("MOST", str(CLK_RISES_MOST))
        miter = STATION_MITER.replace("{ratio}", ratio if args.ratio else "")
        return golden + candidate, miter
    if kind == "station_holds":
        return STATION + source(STATION_FILES), STATION_HOLDS
    if kind == "registers_ignore":
        return source(REGISTER_FILES), REGISTERS_IGNORE
    if kind == "registers":
        golden = source(REGISTER_FILES)
        candidate = renamed(mutated(REGISTER_FILES), ["csb_bank_registers"])
        return golden + candidate, REGISTERS_MITER
    if kind == "arbiter_grants":
        return CLOCK_GATE + source(ARBITER_FILES), ARBITER_GRANTS
    if kind == "input_credits":
        return CLOCK_GATE + source(CHANNEL_FILES + INPUT_FILES), INPUT_CREDITS
    if kind == "input_queue":
        golden = source(INPUT_FILES)
        candidate = renamed(mutated(INPUT_FILES), ["csb_bank_input", "csb_bank_input_fifo", "csb_clock_gate"])
        bound = "            assume (held <= 4'd4);\n" if args.credits else ""
        return CLOCK_GATE + golden + candidate, INPUT_QUEUE.replace("{bound}", bound)
    raise ValueError(kind)


def kit_libraries():
    folder = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    found = []
    for threshold in ["LVT", "RVT", "SLVT"]:
        for group in ["AO", "INVBUF", "OA", "SIMPLE"]:
            found.append(sorted(folder.glob(f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*"))[0])
    found.append(folder / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
    return [str(path) for path in found]


# the channel alone has one clock, and the equivalence checker settles it from the RTL
def prove_channel(mutant, commit, folder):
    [(name, old, new)] = MUTANTS[mutant][1]
    for part in ["golden", "candidate", "ref", "net"]:
        (folder / part).mkdir(parents=True, exist_ok=True)
    text = rtl_text(name, commit)
    assert text.count(old) == 1, f"{mutant}: the text to replace is not found once in {name}"
    (folder / "golden" / name).write_text(text)
    (folder / "candidate" / name).write_text(text.replace(old, new))
    top = name[:-2]
    script = pathlib.Path(__file__).resolve().parent.parent / "tools" / "module_equivalence.sh"
    environment = dict(os.environ, LIBS=" ".join(kit_libraries()))
    run = subprocess.run([str(script), str(folder), top, name, str(args.seconds)], env=environment,
                         stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, check=False)
    return {0: 0, 1: 1}.get(run.returncode, 2)


def prove(kind, mutant, commit, folder):
    folder.mkdir(parents=True, exist_ok=True)
    if kind == "channel":
        return prove_channel(mutant, commit, folder)
    design, miter = build(kind, mutant, commit)
    (folder / "design.sv").write_text(design)
    (folder / "miter.sv").write_text(miter)
    script = (
        "read_verilog -sv design.sv\n"
        "read_verilog -formal miter.sv\n"
        "prep -top miter\n"
        "setundef -undriven -anyseq\n"
        "setundef -init -zero\n"
        "scc -select; simplemap; select -clear\n"
        "memory_nordff\n"
        "clk2fflogic\n"
        "opt_clean\n"
        "formalff -setundef -clk2ff -ff2anyinit -hierarchy\n"
        "chformal -live -fair -cover -remove\n"
        "flatten\n"
        "setundef -undriven -anyseq\n"
        "formalff -assume\n"
        "opt -full\n"
        "techmap\n"
        "opt -fast\n"
        "memory_map -formal\n"
        "formalff -clk2ff -ff2anyinit\n"
        "simplemap\n"
        "dffunmap\n"
        "aigmap\n"
        "opt_clean\n"
        "write_aiger -I -B -zinit -no-startoffset -map miter.aim miter.aig\n"
    )
    (folder / "miter.ys").write_text(script)
    subprocess.run(["yosys", "-q", "-l", "yosys.log", "miter.ys"], cwd=folder, check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    # signal correspondence alone may settle the property, and it leaves no flip-flop for the reachability run
    command = f"read miter.aig; fold; strash; scorr -F 4; dc2; print_stats; pdr -T {args.seconds}"
    with open(folder / "abc.log", "w") as log:
        subprocess.run(["yosys-abc", "-c", command], cwd=folder, stdout=log, stderr=subprocess.STDOUT, check=False)
    text = (folder / "abc.log").read_text()
    if re.search(r"lat =\s+0 ", text):
        command = "read miter.aig; fold; strash; scorr -F 4; dprove"
        with open(folder / "abc.log", "a") as log:
            subprocess.run(["yosys-abc", "-c", command], cwd=folder, stdout=log, stderr=subprocess.STDOUT, check=False)
        text = (folder / "abc.log").read_text()
        return 0 if "UNSATISFIABLE" in text else 1 if "SATISFIABLE" in text else 2
    if "Property proved" in text:
        return 0
    if "was asserted in frame" in text:
        return 1
    return 2


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("mutants", nargs="*",
                    help="names from " + ", ".join(MUTANTS) + "; by default all that are equivalent")
parser.add_argument("--work", default="/tmp/surviving_mutants", help="folder for the miters and logs")
parser.add_argument("--seconds", type=int, default=900, help="time for each proof")
parser.add_argument("--free-clocks", dest="ratio", action="store_false",
                    help="drop the clock ratio, under which the station mutants differ")
parser.add_argument("--free-sources", dest="credits", action="store_false",
                    help="drop the credit bound on the bank's input, under which the slot clock mutant differs")
args = parser.parse_args()
for mutant in args.mutants:
    if mutant not in MUTANTS:
        parser.error(f"no mutant {mutant}")

work = pathlib.Path(args.work)
shutil.rmtree(work, ignore_errors=True)
done = {}
worst = 0
for mutant in args.mutants or DEFAULT:
    commit = MUTANTS[mutant][0]
    for kind in MUTANTS[mutant][2]:
        subject = mutant if kind in ("station", "registers", "channel", "input_queue") else None
        if (kind, subject, commit) not in done:
            folder = f"{subject}.{kind}" if subject else f"{kind}.{commit or 'tree'}"
            done[kind, subject, commit] = prove(kind, subject, commit, work / folder)
        result = done[kind, subject, commit]
        print(f"{mutant:33s} {kind:17s} {['proved', 'FAILED', 'undecided'][result]}", flush=True)
        worst = max(worst, result)
sys.exit(worst)
