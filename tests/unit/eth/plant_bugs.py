#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
UNIT = Path(os.environ.get("ETH_UNIT", ROOT / "rtl" / "eth"))
OUT = ROOT / "build" / "eth" / "planted"
RUN = ROOT / "tests" / "unit" / "eth" / "run.sh"

# name, [(file, old, new)], tests that must fail
BUGS = [
    ("command_port_offset", [("rx_parser.sv", "frame_long(26), frame_word(34),", "frame_long(26), frame_word(36),")],
     ["rx_udp_request", "rx_udp_request_with_checksum", "rx_broadcast_request", "rx_udp_request_again",
      "reset_rx_frame_in_first_cycle"]),
    ("arp_operation_reply", [("rx_parser.sv", "frame_word(20) == 16'h0001", "frame_word(20) == 16'h0002")],
     ["rx_arp_request", "rx_arp_reply_ignored"]),
    ("arp_target_unchecked", [("rx_parser.sv", " && frame_long(38) == head_ip;", ";")],
     ["rx_arp_other_address"]),
    ("fcs_ignored", [("rx_parser.sv", "length_ok && fcs_ok && error_free", "length_ok && error_free")],
     ["rx_bad_fcs"]),
    ("runt_limit_63", [("rx_parser.sv", "MIN_FRAME     = 11'd64", "MIN_FRAME     = 11'd63")],
     ["rx_runt_63_bytes"]),
    ("oversize_limit_1600", [("rx_parser.sv", "MAX_FRAME     = 11'd1518", "MAX_FRAME     = 11'd1600")],
     ["rx_oversize_1600_bytes"]),
    ("address_filter_open", [("rx_parser.sv", "frame_mac(0) == head_mac || frame_mac(0) == '1;", "1'b1;")],
     ["rx_wrong_destination_mac"]),
    ("broadcast_refused", [("rx_parser.sv", "frame_mac(0) == head_mac || frame_mac(0) == '1;",
                            "frame_mac(0) == head_mac;")],
     ["rx_broadcast_request", "rx_arp_request"]),
    ("ip_checksum_ignored", [("rx_parser.sv", "ip_checksum_ok  <= ip_sum == 17'h0FFFF;", "ip_checksum_ok  <= 1'b1;")],
     ["rx_bad_ip_checksum"]),
    ("more_fragments_ignored", [("rx_parser.sv", "(frame_word(20) & 16'h3FFF) == 16'd0",
                                "(frame_word(20) & 16'h1FFF) == 16'd0")],
     ["rx_fragment"]),
    ("fragment_offset_ignored", [("rx_parser.sv", "(frame_word(20) & 16'h3FFF) == 16'd0",
                                  "(frame_word(20) & 16'h2000) == 16'd0")],
     ["rx_last_fragment", "rx_counters"]),
    ("later_fragments_not_counted", [("rx_parser.sv", "count_dropped <= (accept && !command_ready) || (!accept && !bad_fcs);",
                                      "count_dropped <= (accept && !command_ready) ||\n"
                                      "                       (!accept && !bad_fcs && (frame_word(20) & 16'h1FFF) == 16'd0);")],
     ["rx_last_fragment", "rx_counters"]),
    ("header_length_ignored", [("rx_parser.sv", "frame_byte(14) == 8'h45", "frame_byte(14)[7:4] == 4'h4")],
     ["rx_ip_header_length_6"]),
    ("destination_ip_ignored", [("rx_parser.sv", "frame_byte(23) == 8'd17 && frame_long(30) == head_ip &&",
                                 "frame_byte(23) == 8'd17 &&")],
     ["rx_wrong_ip"]),
    ("port_ignored", [("rx_parser.sv", "frame_word(36) == CONTROL_PORT && ", "")],
     ["rx_wrong_port"]),
    ("lengths_ignored", [("rx_parser.sv", "frame_word(16) == 16'd44 && ", ""),
                         ("rx_parser.sv", " && frame_word(38) == 16'd24;", ";")],
     ["rx_wrong_payload_length"]),
    ("udp_checksum_ignored", [("rx_parser.sv", "udp_checksum_ok <= udp_sum == 17'h0FFFF || frame_word(40) == 16'h0000;",
                               "udp_checksum_ok <= 1'b1;")],
     ["rx_bad_udp_checksum"]),
    ("udp_checksum_zero_refused", [("rx_parser.sv", " || frame_word(40) == 16'h0000;", ";")],
     ["rx_udp_request"]),
    ("receive_error_ignored", [("mac_rx.sv", "            if (rx_er) error_seen <= 1'b1;\n", "")],
     ["rx_receive_error"]),
    ("preamble_unchecked", [("mac_rx.sv", """          end else if (rx_er || (rx_data != 8'h55 && rx_data != 8'hD5)) begin
            error_seen <= 1'b1;
          end else if""", """          end else if""")],
     ["rx_bad_preamble"]),
    ("sfd_position_fixed", [("mac_rx.sv", """          end else if (rx_data == 8'hD5 && !error_seen) begin
            state <= DATA;
          end""", """          end else if (rx_data == 8'hD5 && !error_seen && count == 11'd6) begin
            state <= DATA;
            count <= '0;
          end else begin
            count <= count + 1'b1;
          end""")],
     ["rx_short_preamble"]),
    ("sums_not_cleared", [("rx_parser.sv", "if (stage_first) begin", "if (1'b0) begin")],
     ["rx_udp_request_again"]),
    ("bad_fcs_not_counted", [("rx_parser.sv", "count_bad_fcs <= bad_fcs;", "count_bad_fcs <= 1'b0;")],
     ["rx_counters"], ["rx_bad_fcs"]),
    ("checksum_constant", [("tx_frame.sv", "17'h0C511", "17'h0C510")],
     ["tx_udp_reply", "tx_traces_round_robin_with_reply_priority"]),
    ("padding_59_bytes", [("mac_tx.sv", "MIN_DATA   = 6'd60", "MIN_DATA   = 6'd59")],
     ["tx_arp_reply_padded"]),
    ("gap_one_byte_long", [("mac_tx.sv", "GAP_CYCLES = 4'd11;", "GAP_CYCLES = 4'd12;")],
     ["tx_traces_round_robin_with_reply_priority"]),
    ("traces_before_replies", [("tx_arbiter.sv", "choice_reply     <= reply_q;", "choice_reply     <= reply_q && !any_q;")],
     ["tx_traces_round_robin_with_reply_priority"]),
    ("older_buffer_ignored", [("packetizer.sv", "first[c] <= waited[1];", "first[c] <= 1'b0;")],
     ["tx_older_buffer_first"]),
    ("newer_buffer_first_after_buffer_0", [("packetizer.sv", "first[c] <= !waited[0];", "first[c] <= 1'b1;")],
     ["tx_older_buffer_first"]),
    ("published_on_write", [("packetizer.sv", "end else if (buffer_full[c][i] != full_last[c][i]) begin",
                             "end else if (buffer_full[c][i] != full_last[c][i] ||\n"
                             "                     (buffer_we[c] && buffer_addr[c] == {1'(i), 8'd128})) begin")],
     ["tx_frame_never_before_complete"]),
    ("no_flush_on_own_reset", [("packetizer.sv", "(rst_sample || hist_in_reset) && !on_wire[c][i]",
                                "hist_in_reset && !on_wire[c][i]")],
     ["reset_sample_mid_frame"]),
    ("flush_frame_on_wire", [("packetizer.sv", "(rst_sample || hist_in_reset) && !on_wire[c][i]",
                              "(rst_sample || hist_in_reset)")],
     ["reset_hist_mid_frame"]),
    ("credits_kept_through_reset", [("packetizer.sv", """        if (rst_hist) begin
          held[c][i] <= 1'b0;
        end else""", """        if (rst_hist) begin
        end else""")],
     ["reset_hist_mid_frame"]),
    ("no_credits_after_reset", [("packetizer.sv", """        if (rst_hist) begin
          held[c][i] <= 1'b0;""", """        if (rst_hist) begin
          held[c][i] <= 1'b1;""")],
     ["credits_after_power_up"]),
    ("command_fifo_write_reset_missing", [("eth_top.sv", ".wr_clk(clk_rx), .wr_rst(rst_rx),", ".wr_clk(clk_rx), .wr_rst(1'b0),")],
     ["reset_rx_drops_unread_command"]),
    ("receiver_reset_ignored", [("mac_rx.sv", "    if (rst) begin\n      if (rx_dv) state",
                                 "    if (1'b0) begin\n      if (rx_dv) state")],
     ["reset_rx_mid_frame"]),
    ("cut_frame_tail_counted", [("mac_rx.sv", "      if (rx_dv) state <= WAIT_IDLE;\n      else       state <= IDLE;\n",
                                 "      state <= IDLE;\n")],
     ["reset_rx_mid_frame"]),
    ("receiver_settle_after_reset", [("mac_rx.sv",
                                      "      if (rx_dv) state <= WAIT_IDLE;\n      else       state <= IDLE;\n",
                                      "      state <= WAIT_IDLE;\n"),
                                     ("mac_rx.sv", """        WAIT_IDLE:
          if (!rx_dv) state <= IDLE;""", """        WAIT_IDLE: begin
          count <= count + 1'b1;
          if (!rx_dv && count == 11'd3) state <= IDLE;
        end""")],
     ["reset_rx_frame_in_first_cycle"]),
    ("command_fifo_read_reset_missing", [("eth_top.sv", ".rd_clk(clk_reg), .rd_rst(rst_reg),", ".rd_clk(clk_reg), .rd_rst(1'b0),")],
     ["reset_reg_drops_unread_command"]),
    ("reply_ready_forced", [("eth_top.sv", ".wr_data(reply_data), .wr_ready(reply_ready),", ".wr_data(reply_data), .wr_ready(),"),
                            ("eth_top.sv", "  // REPLIES INTO clk_sample\n", "  // REPLIES INTO clk_sample\n  assign reply_ready = 1'b1;\n")],
     ["reset_reg_reply_in_first_cycle"]),
    ("transmitter_reset_by_reg", [("eth_top.sv", "  mac_tx transmitter (\n    .clk(clk_sample), .rst(rst_sample),",
                                   "  mac_tx transmitter (\n    .clk(clk_sample), .rst(rst_sample || rst_reg),")],
     ["reset_reg_leaves_trace_frame"]),
    ("buffer_read_one_cycle_early", [("packetizer.sv", """  always_ff @(posedge clk_sample) begin
    logic [31:0] selected;
    selected = '0;
    for (int c = 0; c < CHANNELS; c++) selected |= ram_data[c] & {32{read_select[c]}};
    read_data <= selected;
  end""", """  always_comb begin
    logic [31:0] selected;
    selected = '0;
    for (int c = 0; c < CHANNELS; c++) selected |= ram_data[c] & {32{read_select[c]}};
    read_data = selected;
  end""")],
     ["frame_buffer_read_latency"]),
    ("trace_version_1", [("tx_frame.sv", "32'h4F54_4454, 8'd2, 8'(channel)", "32'h4F54_4454, 8'd1, 8'(channel)")],
     ["tx_traces_round_robin_with_reply_priority", "tx_trace_header_next_dwell"]),
    ("ip_length_of_version_1", [("tx_frame.sv", "16'h4500, 16'(TRACE_LENGTH - 14)", "16'h4500, 16'(TRACE_LENGTH - 26)")],
     ["tx_traces_round_robin_with_reply_priority"]),
    ("udp_length_of_version_1", [("tx_frame.sv", "16'(TRACE_LENGTH - 34)", "16'(TRACE_LENGTH - 46)")],
     ["tx_traces_round_robin_with_reply_priority"]),
    ("ip_checksum_of_version_1", [("tx_frame.sv", "17'(TRACE_LENGTH - 14) + FIXED_WORDS :",
                                   "17'(TRACE_LENGTH - 26) + FIXED_WORDS :")],
     ["tx_traces_round_robin_with_reply_priority"]),
    ("used_and_measured_swapped", [("tx_frame.sv", "assign background_addr  = {read_measured, choice_channel};",
                                    "assign background_addr  = {!read_measured, choice_channel};")],
     ["tx_traces_round_robin_with_reply_priority", "tx_trace_header_next_dwell"]),
    ("background_of_channel_0", [("tx_frame.sv", "assign background_addr  = {read_measured, choice_channel};",
                                  "assign background_addr  = {read_measured, 3'd0};")],
     ["tx_traces_round_robin_with_reply_priority", "tx_trace_header_next_dwell"]),
    ("background_of_last_choice", [("tx_frame.sv", "assign background_addr  = {read_measured, choice_channel};",
                                    "assign background_addr  = {read_measured, read_channel};")],
     ["tx_frame_never_before_complete"]),
    ("take_without_background_wait", [("tx_frame.sv",
                                       "assign background_ready = read_waiting && read_channel == choice_channel;",
                                       "assign background_ready = 1'b1;")],
     ["tx_frame_never_before_complete"]),
    ("dark_overflow_ignored", [("tx_frame.sv", " |\n                         (16'(background_measured[32]) << FLAG_DARK_OVERFLOW),", ",")],
     ["tx_traces_round_robin_with_reply_priority", "tx_trace_header_next_dwell"]),
    ("measured_bg_dropped", [("tx_frame.sv", "                       flags | (16'(meta_now[0]) << FLAG_SATURATED) |",
                              "                       (flags & ~16'h0080) | (16'(meta_now[0]) << FLAG_SATURATED) |")],
     ["tx_traces_round_robin_with_reply_priority", "tx_trace_header_next_dwell"]),
    ("dark_shots_16_bits", [("tx_frame.sv", "background_used, background_measured[31:0], dark_shots};",
                             "background_used, background_measured[31:0], {16'd0, dark_shots[15:0]}};")],
     ["tx_trace_header_next_dwell"]),
    ("tx_er_in_power_up_reset", [("eth_top.sv", ".tx_data, .tx_en, .tx_er(1'b0),",
                                  ".tx_data, .tx_en, .tx_er(rst_sample && rst_hist),")],
     ["no_error_outside_tests"]),
    ("replies_counted_as_traces", [("eth_top.sv", "else            frame_sent <= sent;",
                                    "else            frame_sent <= frame_done;")],
     ["frames_sent_counter"]),
]


# A plant's bench builds in about half a minute; one that runs far longer has hung.
RUN_LIMIT = 1200


def plant(work, edits):
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(UNIT, work / "rtl")
    for file, old, new in edits:
        path = work / "rtl" / file
        text = path.read_text()
        found = text.count(old)
        if found != 1:
            return f"planted text found {found} times in {file}, expected once"
        path.write_text(text.replace(old, new))
    return None


def run_bench(work, selection):
    build = work / "build"
    try:
        subprocess.run([str(RUN), str(work / "rtl")], capture_output=True, text=True, timeout=RUN_LIMIT,
                       env=dict(os.environ, ETH_BUILD=str(build), ETH_TESTS=",".join(selection)))
    except subprocess.TimeoutExpired:
        return None, f"bench still running after {RUN_LIMIT} s"
    log_path = build / "sim.log"
    if not log_path.exists():
        build_log = build / "build.log"
        errors = re.findall(r"^%Error.*$", build_log.read_text(), re.M) if build_log.exists() else []
        return None, "bench did not build: " + (errors[0] if errors else "no build log")
    log = log_path.read_text()
    if not re.search(r"^\d+ passed, \d+ failed$", log, re.M):
        lines = [line for line in log.splitlines() if "%Error" in line] or log.strip().splitlines()
        return None, "bench stopped without its summary: " + (lines[0] if lines else "empty log")
    return log, None


def main():
    names = [bug[0] for bug in BUGS]
    only = sys.argv[1:]
    unknown = [name for name in only if name not in names]
    if unknown:
        print(f"no such planted bug: {' '.join(unknown)}")
        sys.exit(1)

    counts = {"caught": 0, "MISSED": 0, "NOT PLANTED": 0, "NOT RUN": 0}
    failed_by = {}
    for name, edits, expected, *extra in BUGS:
        if only and name not in only:
            continue
        work = OUT / name
        selection = expected + (extra[0] if extra else [])

        reason = plant(work, edits)
        if reason:
            counts["NOT PLANTED"] += 1
            print(f"{name:34s} NOT PLANTED  {reason}")
            continue

        log, reason = run_bench(work, selection)
        if reason:
            counts["NOT RUN"] += 1
            print(f"{name:34s} NOT RUN  {reason}")
            continue

        failing = set(re.findall(r"^FAIL (\S+)", log, re.M))
        ran = failing | set(re.findall(r"^PASS (\S+)", log, re.M))
        for test in failing:
            failed_by.setdefault(test, []).append(name)
        summary = re.findall(r"^\d+ passed, \d+ failed$", log, re.M)[-1]
        not_run = [test for test in selection if test not in ran]
        missing = [test for test in expected if test in ran and test not in failing]
        status = "MISSED" if not_run or missing else "caught"
        counts[status] += 1

        notes = []
        if missing:
            notes.append(f"passed: {' '.join(missing)}")
        if not_run:
            notes.append(f"not run: {' '.join(not_run)}")
        if "ERROR: global time-out" in log:
            notes.append("global time-out")
        print(f"{name:34s} {status}  {summary}  failing: {' '.join(sorted(failing)) or '-'}"
              + "".join(f"  ({note})" for note in notes))
        for test in expected:
            first = re.search(rf"^ERROR \[{test}\] [^:]*: (.*)$", log, re.M)
            if first:
                print(f"    {test}: {first.group(1)}")

    problems = counts["MISSED"] + counts["NOT PLANTED"] + counts["NOT RUN"]
    if not only:
        full_log = ROOT / "build" / "eth" / "sim.log"
        all_tests = set(re.findall(r"^(?:PASS|FAIL) (\S+)", full_log.read_text(), re.M)) \
            if full_log.exists() else set()
        if not all_tests:
            print("no full run of the testbench found in build/eth/sim.log; run tests/unit/eth/run.sh first")
            problems += 1
        else:
            never = sorted(test for test in all_tests if test not in failed_by)
            print(f"tests never failed by a planted bug: {' '.join(never) or 'none'}")
            problems += len(never)

    print(f"{sum(counts.values())} planted bugs: " + ", ".join(f"{count} {status.lower()}"
                                                            for status, count in counts.items())
          + f"; {problems} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
