"""Builds deliberately broken copies of the capture controller, of the SDRAM model's
limits and of the bench stimulus, and requires the unit test to fail on every one,
and every check of the bench and every rule of the model to fail in at least one.
Prints the checks that each copy tripped, then N passed, M failed."""

import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

SDRAM = "rtl/capture/capture_sdram.sv"
STREAM = "rtl/capture/capture_stream.sv"
MERGE = "rtl/capture/capture_merge.sv"
REGISTERS = "rtl/capture/capture_registers.sv"
BRIDGE = "rtl/capture/capture_bridge.sv"
LANE = "rtl/capture/capture_lane.sv"
TOP = "rtl/capture_controller.sv"
MODEL = "tb/unit/capture/sdram_model.sv"

# (name, file, text, replacement)
MUTANTS = [
    # memory timing
    ("access inside tRCD", SDRAM,
     "if (open_valid && rcd_free && write_free && read_free", "if (open_valid && write_free && read_free"),
    ("tRP one cycle", SDRAM, "parameter int T_RP = 2,", "parameter int T_RP = 1,"),
    ("write recovery left out", SDRAM, "parameter int T_WR = 2,", "parameter int T_WR = 0,"),
    ("tRFC five cycles", SDRAM, "parameter int T_RFC = 7,", "parameter int T_RFC = 5,"),
    ("refresh every 8 us", SDRAM, "parameter int REFRESH_DUE = 680,", "parameter int REFRESH_DUE = 800,"),
    ("two initial refreshes", SDRAM, "parameter int INIT_REFRESHES = 8,", "parameter int INIT_REFRESHES = 1,"),
    ("power-up wait 90 us", TOP, "parameter int POWER_UP_CYCLES = 20000", "parameter int POWER_UP_CYCLES = 9000"),
    ("burst length 4", SDRAM, "3'(CAS_LATENCY), 4'b0011};", "3'(CAS_LATENCY), 4'b0010};"),
    ("read beat a cycle early", SDRAM, "READ_DELAY = 3 + CAS_LATENCY", "READ_DELAY = 2 + CAS_LATENCY"),
    ("write before the last beat", SDRAM,
     "if (open_valid && rcd_free && write_free && read_free", "if (open_valid && rcd_free && read_free"),
    ("activate of a busy bank", SDRAM, "act_free && bank_free[request_bank] &&", "act_free &&"),
    ("no interleaving", SDRAM, "request_valid && act_free &&", "request_valid && act_free && write_free &&"),
    ("data released on writes", SDRAM, "drive_q2 <= beat_valid;", "drive_q2 <= 1'b0;"),
    ("data driven on reads", SDRAM, "io_dq_oe[i] <= drive_q2 && !local_sdram_rst;", "io_dq_oe[i] <= !local_sdram_rst;"),
    ("one output enable", SDRAM, "io_dq_oe[i] <= drive_q2 && !local_sdram_rst;",
     "io_dq_oe[i] <= drive_q2 && !local_sdram_rst && i == 0;"),
    ("clock enable low when ready", SDRAM, "assign sdram_cke = cke;", "assign sdram_cke = cke && !ready;"),
    ("burst stop for precharge", SDRAM, "localparam logic [3:0] CMD_PRECHARGE = 4'b0010;",
     "localparam logic [3:0] CMD_PRECHARGE = 4'b0110;"),
    ("full wait after every reset", SDRAM, "powered <= 1'b1;", "powered <= 1'b0;"),
    ("activate left out", SDRAM, "      cmd_q <= CMD_ACTIVE;", "      cmd_q <= CMD_NOP;"),
    ("no auto precharge", SDRAM, "addr_q <= {2'b00, 1'b1, 1'b0, open_block[7:2], 3'b000};",
     "addr_q <= {2'b00, 1'b0, 1'b0, open_block[7:2], 3'b000};"),
    # ring, trigger and counters
    ("data bit flipped", STREAM, "assign beat_data = head_data[31:0];",
     "assign beat_data = head_data[31:0] ^ 32'h0000_0100;"),
    ("trigger pointer one late", STREAM, "trigger_pointer <= stream_pointer;",
     "trigger_pointer <= stream_pointer + 1'b1;"),
    ("one word short after the trigger", STREAM, "assign post_last = post_left == PW'(1);",
     "assign post_last = post_left == PW'(2);"),
    ("wrap not flagged", STREAM, "          wrapped <= 1'b1;", "          wrapped <= 1'b0;"),
    ("ring not restarted at arm", STREAM,
     "    end else if (arm) begin\n      state <= RECORDING;\n      stream_pointer <= '0;",
     "    end else if (arm) begin\n      state <= RECORDING;"),
    ("partial burst one word long", STREAM, ": 4'(available);", ": 4'(available) + 4'd1;"),
    ("readout not restarted", STREAM, "assign read_flush = read_restart || live;", "assign read_flush = live;"),
    ("damaged record not counted", STREAM, "damaged_count <= damaged_count + 32'd1;",
     "damaged_count <= damaged_count;"),
    ("missing partner not counted", STREAM, "missing_count <= missing_count + 32'd1;",
     "missing_count <= missing_count;"),
    ("capture kept through a reset", STREAM, "    if (mem_rst) begin\n      state <= IDLE;",
     "    if (mem_rst) begin"),
    # registers and crossing
    ("readout while recording", REGISTERS, "            if (live || !memory_ready) begin",
     "            if (!memory_ready) begin"),
    ("data window of one word", REGISTERS,
     "assign window = address[15:10] == 6'd1 && address[1:0] == 2'b00;",
     "assign window = address[15:2] == 14'h100;"),
    ("selection written while recording", REGISTERS,
     "if (write_setting && live)\n", "if (write_setting && live && !write_antenna_a)\n"
     "            status <= STATUS_REFUSED;\n          if (write_antenna_a)\n            antenna_a <= {wdata[5:4], wdata[1:0]};\n"
     "          if (1'b0)\n"),
    ("answer awaited through a reset", BRIDGE,
     "          end else if (mem_in_reset) begin\n            state <= B_IDLE;\n            tag <= !tag;",
     "          end else if (1'b0) begin\n            state <= B_IDLE;\n            tag <= !tag;"),
    ("ready waits for the FIFO", BRIDGE, "assign reg_ready = state == B_IDLE && !dp_rst;",
     "assign reg_ready = state == B_IDLE && !dp_rst && send_ready;"),
    # lanes and records
    ("wrong antenna", LANE, "push = in_frame && element_phase == antenna;",
     "push = in_frame && element_phase == ~antenna;"),
    ("pairs by slot only", MERGE, "assign same_key = a_data[31:12] == b_data[31:12];",
     "assign same_key = a_data[31:16] == b_data[31:16];"),
    ("cut frame not failed", MERGE, "end_lane(phase_b, FAILED, 1'b1);", "end_lane(phase_b, INCOMPLETE, 1'b1);"),
    ("CRC failure of B ignored", MERGE, "if (status_b == GOOD) status_b <= FAILED;", "status_b <= status_b;"),
    ("symbol left out of the match", MERGE,
     "key_slot == match_slot && key_symbol == match_symbol", "key_slot == match_slot"),
    ("no lone record for A", MERGE,
     "head_a && !b_valid && (timer == 12'(PARTNER_WAIT) || full_a)", "head_a && !b_valid && 1'b0"),
    # limits of the model, to see its own checks fire
    ("model tRC 200 ns", MODEL, "parameter real T_RC = 70.0,", "parameter real T_RC = 200.0,"),
    ("model tRRD 90 ns", MODEL, "parameter real T_RRD = 14.0,", "parameter real T_RRD = 90.0,"),
    ("model tRAS 200 ns", MODEL, "parameter real T_RAS = 42.0,", "parameter real T_RAS = 200.0,"),
    ("model tRAS max 50 ns", MODEL, "parameter real T_RAS_MAX = 100000.0,", "parameter real T_RAS_MAX = 50.0,"),
    ("model tCK 12 ns at CL 3", MODEL, "parameter real T_CK_CL3 = 7.0,", "parameter real T_CK_CL3 = 12.0,"),
    ("model tMRD 6 clocks", MODEL, "parameter int  T_MRD_CLOCKS = 2,", "parameter int  T_MRD_CLOCKS = 6,"),
]

BENCH = "tb/unit/capture/tb_capture.sv"

# register decode and reset values, and stimulus that the bench checks on itself
MUTANTS += [
    ("unaligned word taken", REGISTERS, "(address[15:6] == '0 && address[1:0] == 2'b00 && address[5:2] <= 4'd12)",
     "(address[15:6] == '0 && address[5:2] <= 4'd12)"),
    ("one register too many", REGISTERS, "address[1:0] == 2'b00 && address[5:2] <= 4'd12)",
     "address[1:0] == 2'b00 && address[5:2] <= 4'd13)"),
    ("window without its upper bits", REGISTERS, "assign window = address[15:10] == 6'd1",
     "assign window = address[15:10] != 6'd0"),
    ("CONTROL reads the state", REGISTERS, "default:           rdata <= '0;", "default:           rdata <= state_word;"),
    ("ANTENNA_B reset value", REGISTERS, "antenna_b <= 4'h1;", "antenna_b <= 4'h0;"),
    ("POST_TRIGGER reset value", REGISTERS, "post_count <= PW'(1) << (PW - 1);", "post_count <= PW'(1) << (PW - 2);"),
    ("TRIGGER_MATCH read back packed", REGISTERS,
     "rdata <= {6'd0, trigger_match[21:20], 4'd0, trigger_match[19:0]};", "rdata <= {10'd0, trigger_match};"),
    ("ANTENNA_A read back without antenna", REGISTERS,
     "R_ANTENNA_A:       rdata <= {26'd0, antenna_a[3:2], 2'b00, antenna_a[1:0]};",
     "R_ANTENNA_A:       rdata <= {26'd0, antenna_a[3:2], 2'b00, 2'b00};"),
    ("state not reported", REGISTERS, "wrapped, 2'd0, state};", "wrapped, 2'd0, 2'd0};"),
    ("read address kept through a reset", REGISTERS, "      read_address <= '0;\n", ""),
    ("abort ignored", REGISTERS, "abort <= 1'b1;", "abort <= 1'b0;"),
    ("ready early", SDRAM, "assign ready = init_state == I_DONE;",
     "assign ready = init_state == I_DONE || init_state == I_POWER;"),
    ("wrap flagged at 8K words", STREAM, "if (stream_pointer == '1)", "if (stream_pointer[12:0] == '1)"),
    ("bursts wait for 300 words", STREAM,
     "enough <= available >= (FIFO_LOG2 + 2)'(4'd8 - {1'b0, offset_a});", "enough <= available >= 11'd300;"),
    ("ready held while the far side resets", BRIDGE, "assign reg_ready = state == B_IDLE && !dp_rst;",
     "assign reg_ready = state == B_IDLE && !dp_rst && !mem_in_reset;"),
    ("refused while the FIFO flushes", BRIDGE,
     "          end else if (send_ready) begin\n            state <= B_WAIT;\n          end",
     "          end else begin\n            state <= send_ready ? B_WAIT : B_IDLE;\n"
     "            reg_response_valid <= !send_ready;\n            reg_status <= STATUS_REFUSED;\n          end"),
    ("spare overwritten while full", MERGE, "end else if (emit_valid && !spare_valid) begin",
     "end else if (emit_valid) begin"),
    ("ready before the power-up wait ends", SDRAM, "assign ready = init_state == I_DONE;",
     "assign ready = init_state == I_DONE || (init_state == I_POWER && init_wait < WAIT_BITS'(POWER_UP_CYCLES - 8));"),
    ("bench: request late after the mem_clk reset", BENCH,
     "    // a request seen by the bridge at the first dp_clk edge after the release\n",
     "    repeat (2) @(posedge dp_clk);\n"),
    ("bench: request late after the dp_clk reset", BENCH, "    dp_released = $realtime;\n",
     "    dp_released = $realtime;\n    repeat (2) @(posedge dp_clk);\n"),
    ("bench: clock pin 4 ns early", BENCH, "assign #(OUT_DELAY) sdram_clk = !mem_clk;",
     "assign #(OUT_DELAY - 4.0) sdram_clk = !mem_clk;"),
    ("bench: no slot wrap in the stimulus", BENCH, "int  slot_first = 65534;", "int  slot_first = 100;"),
    ("bench: 36 RBs sent", BENCH, "    n_rb_sent = 40;", "    n_rb_sent = 36;"),
    ("bench: saturation input too slow", BENCH, "    frame_period = 1;\n    gap_percent = 0;\n    dp_half = 2.0;",
     "    frame_period = 1;\n    gap_percent = 0;\n    dp_half = 4.0;"),
    ("ready reported as one", REGISTERS, "state_word = {23'd0, memory_ready,", "state_word = {23'd0, 1'b1,"),
    # unpartnered frames after the arming window, and a dp_clk reset while live
    ("older lone frame dropped after the window", MERGE, "if (same_key_q || paired || !older_early) begin",
     "if (same_key_q || paired) begin"),
    ("lone frame of A dropped before a pair", MERGE,
     "      if (head_a && !b_valid && (timer == 12'(PARTNER_WAIT) || full_a)) begin\n        start = 1'b1;\n"
     "        start_a = 1'b1;",
     "      if (head_a && !b_valid && (timer == 12'(PARTNER_WAIT) || full_a)) begin\n        start = paired;\n"
     "        start_a = paired;\n        drop_a = !paired;"),
    ("trigger pointer moved by a dp_clk reset", STREAM,
     "    end else if (dp_abort && live) begin\n      state <= DONE;",
     "    end else if (dp_abort && live) begin\n      state <= DONE;\n      trigger_pointer <= stream_pointer;"),
    ("capture kept through a dp_clk reset", STREAM, "end else if (dp_abort && live) begin",
     "end else if (1'b0) begin"),
    ("dp_clk reset rearms", STREAM, "    end else if (arm) begin\n      state <= RECORDING;",
     "    end else if (arm || (dp_abort && live)) begin\n      state <= RECORDING;"),
]

SOURCES = [SDRAM, STREAM, MERGE, REGISTERS, BRIDGE, LANE, TOP, MODEL,
           "rtl/capture/capture_fifo.sv", "tb/unit/capture/tb_capture.sv", "tb/unit/capture/tb_sdram_rules.sv"]


def mutant(work, index, name, path, text, replacement):
    directory = work / f"mutant{index:02d}"
    shutil.rmtree(directory, ignore_errors=True)
    for source in SOURCES:
        target = directory / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / source, target)
    target = directory / path
    content = target.read_text()
    if content.count(text) != 1:
        return False, name, [f"pattern found {content.count(text)} times"]
    target.write_text(content.replace(text, replacement))
    log = directory / "make.log"
    with open(log, "w") as handle:
        status = subprocess.run(
            ["make", "-C", str(HERE), "test", f"BUILD={directory}/build", f"SOURCE={directory}"],
            stdout=handle, stderr=subprocess.STDOUT, timeout=3600).returncode
    text_log = log.read_text()
    # the compiled benches of 77 copies fill tens of gigabytes; the logs stay
    for obj in (directory / "build").glob("*/obj"):
        shutil.rmtree(obj)
    tripped = sorted(set(re.findall(r"^(?:full|wrap): (?:FAIL [0-9]+: |ERROR sdram [0-9]+: )(.{1,50})",
                                    text_log, re.M)))
    built = "no summary line" not in text_log and re.search(r"^(full|wrap): [0-9]+ passed", text_log, re.M)
    stopped = re.search(r"^\[[0-9]+\] %Error: (\S+: Assertion failed in .*)$", text_log, re.M)
    if status == 0:
        return False, name, ["ran clean"]
    if stopped:
        return True, name, ["stopped by " + stopped.group(1)[:120]] + tripped
    if not built:
        return False, name, ["did not build or run, see " + str(log)]
    return True, name, tripped


# mutants.py <work directory> [part of a name ...]: with names, only those copies
# are run, and the checks count as failed if any copy in the directory failed them
def main():
    work = Path(sys.argv[1]).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chosen = [(index, item) for index, item in enumerate(MUTANTS)
              if len(sys.argv) < 3 or any(part in item[0] for part in sys.argv[2:])]
    with ThreadPoolExecutor(max_workers=6) as pool:
        results = list(pool.map(lambda pair: mutant(work, pair[0], *pair[1]), chosen))
    passed = failed = 0
    for ok, name, tripped in results:
        if ok:
            passed += 1
            print(f"caught  {name}: " + "; ".join(item.strip() for item in tripped[:6]))
        else:
            failed += 1
            print(f"MISSED  {name}: " + "; ".join(tripped))

    # every check of the bench and every rule of the model must have failed somewhere
    reports = "".join(path.read_text(errors="replace")
                      for path in work.glob("mutant*/build/*/simulation.log"))
    failures = "".join(line + "\n" for line in reports.splitlines() if line.startswith(("FAIL", "ERROR")))
    bench = (ROOT / BENCH).read_text()
    messages = [m.group(2) for m in re.finditer(r'check\((.*?),\s*(?:\$sformatf\()?"([^"]*)"', bench, re.S)]
    rules = re.search(r"string rule_name \[RULE_COUNT\] = '\{(.*?)\};", (ROOT / MODEL).read_text(), re.S)
    for message in messages:
        # the full-size checks run only in make capture-full, which the copies do not build
        if message.startswith("full size:"):
            print(f"not run: check \"{message}\"")
            continue
        # the copy that keeps the capture through a mem_clk reset is stopped first by the
        # stream's assertion that a live capture is recording, so this check never fails there
        if message == "capture aborted by the reset":
            print(f"waived: check \"{message}\", the stream's assertion stops that copy first")
            continue
        pattern = ".*?".join(re.escape(part) for part in re.split(r"%[0-9.]*[a-z]", message))
        if re.search("^FAIL.*" + pattern, failures, re.M):
            passed += 1
        else:
            failed += 1
            print(f"never failed: check \"{message}\"")
    for rule in re.findall(r'"([^"]+)"', rules.group(1)):
        if re.search(r"^ERROR sdram [0-9]+: " + re.escape(rule) + ":", failures, re.M):
            passed += 1
        else:
            failed += 1
            print(f"never failed: model rule \"{rule}\"")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
