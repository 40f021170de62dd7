"""Runs the management benches on deliberately broken copies of the block and of
the PHY model, and requires every copy to fail. Prints what each copy tripped,
the checks of the benches that no copy tripped, then N passed, M failed."""

import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

RTL = "rtl/management/phy_management.sv"
MODEL = "tb/models/mdio_phy.sv"
MODEL_BENCH = "tb/unit/management/tb_mdio_phy.sv"
BENCH = "tb/unit/management/tb_management.sv"
SOURCES = ["rtl/pucch_pkg.sv", "rtl/common/sync_bits.sv", "sim/ecp5/delayf.sv", MODEL, MODEL_BENCH, BENCH]

# (name, file, text, replacement), or lists of texts and replacements
MUTANTS = [
    # frame and timing
    ("MDC high for 4 cycles", RTL, "localparam logic [4:0] FALL_PHASE = 5'd7;",
     "localparam logic [4:0] FALL_PHASE = 5'd27;"),
    ("MDIO changes with the rising edge of MDC", RTL,
     "      if (phase == 5'd31) begin\n        bit_index <= next_bit;",
     "      if (phase == RISE_PHASE) begin\n        bit_index <= next_bit;"),
    ("preamble of 31 ones", RTL, "(next_bit < 7'd32) ? 1'b1", "(next_bit < 7'd31) ? 1'b1"),
    ("read turnaround driven", RTL, "(frame_write ? FRAME_BITS : TURNAROUND_BIT)",
     "(frame_write ? FRAME_BITS : TURNAROUND_BIT + 7'd1)"),
    ("write turnaround 11", RTL, "request_wdata[26] ? 2'b10 : 2'b11", "request_wdata[26] ? 2'b11 : 2'b11"),
    ("opcodes swapped", RTL, "request_wdata[26] ? 2'b01 : 2'b10", "request_wdata[26] ? 2'b10 : 2'b01"),
    ("PHY address and register swapped", RTL, "request_wdata[25:16],", "request_wdata[20:16], request_wdata[25:21],"),
    ("read data bytes swapped", RTL, "read_data <= read_shift;",
     "read_data <= {read_shift[7:0], read_shift[15:8]};"),
    ("absent flag from the first turnaround bit", RTL,
     "bit_index == TURNAROUND_BIT + 7'd1) turnaround_high", "bit_index == TURNAROUND_BIT) turnaround_high"),
    # refusals and the PHY reset
    ("command taken while busy", RTL, "&& !mdio_busy && !phy_in_reset;", "&& !phy_in_reset;"),
    ("command taken during the PHY reset", RTL, "&& !mdio_busy && !phy_in_reset;", "&& !mdio_busy;"),
    ("PHY reset one cycle short", RTL, "if (reset_count == RESET_BITS'(1)) eth_phy_rst_n <= 1'b1;",
     "if (reset_count == RESET_BITS'(2)) eth_phy_rst_n <= 1'b1;"),
    ("no pulse from PHY_CONTROL", RTL,
     "      reset_count <= RESET_BITS'(PHY_RESET_CYCLES);\n      eth_phy_rst_n <= 1'b0;\n    end else if",
     "      reset_count <= RESET_BITS'(PHY_RESET_CYCLES);\n    end else if"),
    ("busy never cleared", RTL, "          mdio_busy <= 1'b0;\n          if (drop_result || dp_rst) begin",
     "          if (drop_result || dp_rst) begin"),
    ("receive delay mode from bit 2", RTL, "{request_wdata[1], request_wdata[14:8]}",
     "{request_wdata[2], request_wdata[14:8]}"),
    ("reset bit not self-clearing", RTL, "rx_fpga_delay, phy_in_reset};", "rx_fpga_delay, 1'b1};"),
    ("PHY reset pulsed by a dp_clk reset", RTL,
     "    end else if (control_write && request_wdata[0] || reset_pending && !mdio_busy) begin",
     "    end else if (control_write && request_wdata[0] || reset_pending && !mdio_busy || dp_rst) begin"),
    ("PHY reset pulse inside a frame", RTL, "if (control_write && request_wdata[0] && mdio_busy) begin",
     "if (1'b0) begin"),
    ("PHY reset request lost in a frame", RTL, "reset_pending && !mdio_busy) begin", "1'b0) begin"),
    # dp_clk reset
    ("status kept through a dp_clk reset", RTL, "      read_data <= '0;\n      no_phy <= 1'b0;\n", ""),
    ("frame cut by a dp_clk reset", RTL,
     "  always_ff @(posedge dp_clk) begin\n    if (command_write) begin",
     "  always_ff @(posedge dp_clk or posedge dp_rst) begin\n    if (dp_rst) begin\n"
     "      mdio_busy <= 1'b0;\n      mdc <= 1'b0;\n      mdio_drive <= 1'b0;\n      mdio_out <= 1'b1;\n"
     "      phase <= '0;\n      bit_index <= '0;\n      read_data <= '0;\n      no_phy <= 1'b0;\n"
     "    end else if (command_write) begin"),
    ("frame restarted by a dp_clk reset", RTL, "      if (dp_rst) drop_result <= 1'b1;",
     "      if (dp_rst) begin\n        drop_result <= 1'b1;\n        bit_index <= '0;\n      end"),
    ("frame paused during a dp_clk reset", RTL, "    end else if (mdio_busy) begin",
     "    end else if (mdio_busy && !dp_rst) begin"),
    ("MDIO released during a dp_clk reset", RTL, "assign eth_mdio = mdio_drive ? mdio_out : 1'bz;",
     "assign eth_mdio = mdio_drive && !dp_rst ? mdio_out : 1'bz;"),
    ("result of a cut read kept", RTL, "if (drop_result || dp_rst) begin", "if (1'b0) begin"),
    ("status of a cut write kept", RTL, "if (drop_result || dp_rst) begin",
     "if ((drop_result || dp_rst) && !frame_write) begin"),
    ("control cleared by a dp_clk reset", RTL,
     "    if (apply) begin\n      rx_fpga_delay <= applied_setting[7];",
     "    if (dp_rst) begin\n      rx_fpga_delay <= 1'b0;\n      rx_delay_taps <= '0;\n"
     "    end else if (apply) begin\n      rx_fpga_delay <= applied_setting[7];"),
    # registers and delay steps
    ("unlisted offsets reach the command", RTL, "request_write && request_command\n",
     "request_write && !request_status && !request_control\n"),
    ("taps not read back", RTL, "1'b0, rx_delay_taps, 6'd0,", "1'b0, 7'd0, 6'd0,"),
    ("no response to PHY_CONTROL writes", RTL, "reg_response_valid <= request_valid;",
     "reg_response_valid <= request_valid && !control_write;"),
    ("MOVE twice per step", RTL, "step_phase == 2'd1 || step_phase == 2'd2;",
     "step_phase == 2'd1 || step_phase == 2'd3;"),
    ("steps stopped by a dp_clk reset", RTL, "    case (step_state)\n      STEP_LOAD: begin",
     "    if (dp_rst) step_state <= STEP_IDLE;\n    else case (step_state)\n      STEP_LOAD: begin"),
    ("steps without LOADN", RTL,
     ["      rx_delay_loadn <= 1'b0;\n      rx_delay_move <= 1'b0;", "rx_delay_loadn <= step_phase == 2'd3;"],
     ["      rx_delay_move <= 1'b0;", "rx_delay_loadn <= 1'b1;"]),
    ("busy bit not reported", RTL, "{14'd0, no_phy, mdio_busy, read_data}", "{14'd0, no_phy, 1'b0, read_data}"),
    ("MDIO driven after a write", RTL, "(frame_write ? FRAME_BITS : TURNAROUND_BIT)",
     "(frame_write ? FRAME_BITS + 7'd1 : TURNAROUND_BIT)"),
    ("no power-up pulse", RTL, "    eth_phy_rst_n = 1'b0;\n", "    eth_phy_rst_n = 1'b1;\n"),
    ("delay in the FPGA at power-up", RTL, "    rx_fpga_delay = RX_DEFAULT_FPGA_DELAY;\n",
     "    rx_fpga_delay = !RX_DEFAULT_FPGA_DELAY;\n"),
    ("unlisted offsets answered", RTL, "          default:\n            reg_status <= STATUS_ADDRESS;", "          default: ;"),
    ("PHY reset by every control write", RTL, "end else if (control_write && request_wdata[0] || reset_pending",
     "end else if (control_write || reset_pending"),
    # receive setting: reset value, confirmation and search
    ("reset value of the taps ignored", RTL, "    rx_delay_taps = 7'(RX_DEFAULT_TAPS);\n",
     "    rx_delay_taps = '0;\n"),
    ("no steps at configuration", RTL, ["    step_state = STEP_LOAD;", "    rx_delay_loadn = 1'b0;\n    rx_delay_move"],
     ["    step_state = STEP_IDLE;", "    rx_delay_loadn = 1'b1;\n    rx_delay_move"]),
    ("pairing alone not a change", RTL, "control_write && written_setting != setting;",
     "control_write && written_setting[6:0] != setting[6:0];"),
    ("no fallback", RTL, "assign fallback_due = confirm_waiting && timer_done && !control_write;",
     "assign fallback_due = 1'b0;"),
    ("second write not confirming", RTL, "assign confirm_write = control_write && !setting_write && confirm_waiting;",
     "assign confirm_write = 1'b0;"),
    ("fallback to the setting of the first change", RTL, "      if (!confirm_waiting) fallback_setting <= setting;",
     "      fallback_setting <= setting;"),
    ("wait as long as a search window", RTL, "    if (setting_write) timer <= CONFIRM_LOAD;",
     "    if (setting_write) timer <= WINDOW_LOAD;"),
    ("fallback flag not set", RTL, "      fell_back <= 1'b1;", "      fell_back <= 1'b0;"),
    ("fallback flag kept by a change", RTL, "      fell_back <= 1'b0;\n      search_moved <= 1'b0;",
     "      search_moved <= 1'b0;"),
    ("search past a good frame", RTL, "frames_enough && !good_seen && !setting_write;",
     "frames_enough && !setting_write;"),
    ("search on one frame fewer", RTL, "frames_seen == SEEN_BITS'(RX_SEARCH_FRAMES);",
     "frames_seen == SEEN_BITS'(RX_SEARCH_FRAMES - 1);"),
    ("good frames counted as frames", RTL, "assign frame_arrived = toggles[0] != toggles_before[0];",
     "assign frame_arrived = toggles[1] != toggles_before[1];"),
    ("search entry 2 at 25 taps", RTL, "4'd2: return {1'b0, 7'd24};", "4'd2: return {1'b0, 7'd25};"),
    ("search entry 8 without the FPGA delay", RTL, "4'd8: return {1'b1, 7'd96};", "4'd8: return {1'b0, 7'd96};"),
    ("search past position 9", RTL, "search_position == 4'd9 ? 4'd0", "search_position == 4'd10 ? 4'd0"),
    ("search counts frames of the wait", RTL, "else if (confirm_waiting) timer_load = confirm_write || fallback_due;",
     "else if (confirm_waiting) timer_load = fallback_due;"),
    ("window not held during the steps", RTL, "else timer_load = stepping || timer_done;",
     "else timer_load = timer_done;"),
    ("search step without the delay steps", RTL, "if (apply && applied_setting[6:0] != rx_delay_taps) begin",
     "if (!search_due && apply && applied_setting[6:0] != rx_delay_taps) begin"),
    ("search position kept by a host change", RTL, "      search_moved <= 1'b0;\n      search_position <= '0;\n",
     "      search_moved <= 1'b0;\n"),
    ("wait ended by a dp_clk reset", RTL, "    end else if (confirm_write) begin\n      confirm_waiting <= 1'b0;",
     "    end else if (confirm_write || dp_rst) begin\n      confirm_waiting <= 1'b0;"),
    ("search cleared by a dp_clk reset", RTL, "    end else if (search_due) begin\n      search_moved <= 1'b1;",
     "    end else if (dp_rst) begin\n      search_moved <= 1'b0;\n      search_position <= '0;\n"
     "    end else if (search_due) begin\n      search_moved <= 1'b1;"),
    ("search window restarted by a dp_clk reset", RTL, "else timer_load = stepping || timer_done;",
     "else timer_load = stepping || timer_done || dp_rst;"),
    ("search position not read back", RTL, "{8'd0, search_position, 1'b0,", "{8'd0, 4'd0, 1'b0,"),
    ("search and fallback flags swapped", RTL, "search_moved, fell_back, confirm_waiting,",
     "fell_back, search_moved, confirm_waiting,"),
    ("waiting flag not read back", RTL, "search_moved, fell_back, confirm_waiting,", "search_moved, fell_back, 1'b0,"),
    # the model's own checks
    ("model takes 31 ones", MODEL, "end else if (ones < 32) begin", "end else if (ones < 31) begin"),
    ("model takes 16 ones", MODEL, "end else if (ones < 32) begin", "end else if (ones < 16) begin"),
    ("model writes after one data bit", MODEL, "        if (field_bits == 16) finish_frame();",
     "        if (field_bits == 16 || opcode == 2'b01) finish_frame();"),
    ("model period limit 300 ns", MODEL, "parameter real PERIOD_MIN_NS = 400.0,",
     "parameter real PERIOD_MIN_NS = 300.0,"),
    ("model pulse limit 100 ns", MODEL, "parameter real PULSE_MIN_NS = 160.0,",
     "parameter real PULSE_MIN_NS = 100.0,"),
    ("model setup not checked", MODEL, "parameter real SETUP_NS = 10.0,", "parameter real SETUP_NS = 0.0,"),
    ("model hold not checked", MODEL, "parameter real HOLD_NS = 10.0,", "parameter real HOLD_NS = 0.0,"),
    ("model reset length not checked", MODEL, "if (last_reset_ns < RESET_MIN_NS)", "if (last_reset_ns < 0.0)"),
    ("model read turnaround not checked", MODEL,
     "        end else if (field_bits == 0) begin\n          if (!pulled_high())",
     "        end else if (field_bits == 0) begin\n          if (1'b0)"),
    ("model drive not checked", MODEL, "else if (!strongly_driven())", "else if (1'b0)"),
    ("model read-only bits writable", MODEL,
     "register[index] = register[index] & read_only(index) | data & ~read_only(index);",
     "register[index] = data;"),
    ("model sends bit 15 as 0", MODEL, "if (own) present(data[15]);", "if (own) present(1'b0);"),
    ("model answers every address", MODEL, "own = phy == ADDRESS;", "own = 1'b1;"),
    ("model setup limit 300 ns", MODEL, "parameter real SETUP_NS = 10.0,", "parameter real SETUP_NS = 300.0,"),
    ("model total not counted", MODEL, "    errors[kind]++;\n    violations++;", "    errors[kind]++;"),
    ("model frames taken in reset", MODEL, "    if (in_reset) begin\n      if (value === 1'b0",
     "    if (1'b0) begin\n      if (value === 1'b0"),
]


def mutant(work, source, index, name, path, text, replacement):
    directory = work / f"mutant{index:02d}"
    shutil.rmtree(directory, ignore_errors=True)
    blocks = [str(path.relative_to(source)) for path in (source / "rtl/management").glob("*.sv")]
    for item in SOURCES + blocks:
        target = directory / item
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(source / item, target)
    target = directory / path
    content = target.read_text()
    texts = text if isinstance(text, list) else [text]
    replacements = replacement if isinstance(replacement, list) else [replacement]
    for old, new in zip(texts, replacements):
        if content.count(old) != 1:
            return False, name, [f"pattern found {content.count(old)} times"]
        content = content.replace(old, new)
    target.write_text(content)
    log = directory / "run.log"
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sh", str(HERE / "run.sh"), str(directory / "build"), str(directory)],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    report = log.read_text(errors="replace")
    tripped = sorted(set(re.findall(r"^[a-z0-9-]+: FAIL [0-9.]+ ns: (.{1,60})", report, re.M)))
    tripped += sorted(set(re.findall(r"^[a-z0-9-]+: mdio_phy [0-9]+ at [0-9.]+ ns: (.{1,60})", report, re.M)))
    if "no summary line" in report:
        return False, name, ["did not build or run, see " + str(log)]
    if status == 0:
        return False, name, ["ran clean"]
    return True, name, tripped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("names", nargs="*", help="run only the copies whose names contain one of these")
    parser.add_argument("--source", default=str(ROOT), help="tree to copy the sources from")
    parser.add_argument("--jobs", type=int, default=4, help="copies run at once")
    arguments = parser.parse_intermixed_args()
    work = Path(arguments.work).resolve()
    source = Path(arguments.source).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chosen = [(index, item) for index, item in enumerate(MUTANTS)
              if not arguments.names or any(part in item[0] for part in arguments.names)]

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda pair: mutant(work, source, pair[0], *pair[1]), chosen))
    passed = failed = 0
    for ok, name, tripped in results:
        if ok:
            passed += 1
            print(f"caught  {name}: " + "; ".join(item.strip() for item in tripped[:4]))
        else:
            failed += 1
            print(f"MISSED  {name}: " + "; ".join(tripped))

    # checks of the benches that no copy tripped are listed, not counted
    reports = "".join(path.read_text(errors="replace")
                      for path in work.glob("mutant*/build/*/simulation.log"))
    failures = [line for line in reports.splitlines() if line.startswith("FAIL")]
    for bench in (BENCH, MODEL_BENCH):
        text = (source / bench).read_text()
        for match in re.finditer(r'\bcheck\((.*?),\s*(?:\$sformatf\()?"([^"]*)"', text, re.S):
            parts = re.split(r"%[0-9.]*[a-z]", match.group(2))
            pattern = re.compile(".*?".join(re.escape(part) for part in parts))
            if not any(pattern.search(line) for line in failures):
                print(f"never tripped in {Path(bench).name}: \"{match.group(2)}\"")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
