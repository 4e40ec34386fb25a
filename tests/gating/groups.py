"""Register-file ports and register groups that a clock gate could stop."""

from dataclasses import dataclass

LANES = 6
PAIRS = 3
BANKS = 8
STATE_MACROS = 4


@dataclass
class Port:
    name: str
    cell: str
    scope: str
    pin: str
    # Rate that the specification gives, and why
    spec: str
    why: str
    # Register that drives the pin, and a narrower enable worth measuring
    source: str
    needed: str = ""
    needed_note: str = ""
    # Recommended for a gate in this step
    gate: bool = False


@dataclass
class Group:
    name: str
    clock: str
    # One scope for each instance of the group, relative to the block
    scopes: list
    # Registers of one instance, in that scope
    value: list
    # Condition under which the RTL loads the group (1: every edge)
    load: str
    # Flops of the group in the netlist, a regular expression
    cells: str
    # Narrower enable under which the group's value is used, if any
    enable: str = ""
    enable_note: str = ""
    kind: str = ""
    # Registers in the netlist that the gate's enable comes from, and the
    # logic levels after them
    enable_from: str = ""
    levels: int = 0
    gate: bool = False


def _ports():
    ports = []
    for g in range(BANKS):
        scope = f"u_tap.g_bank[{g}].u_bank"
        ports.append(Port(f"slot memory {g} read", "fakeregfile_128x64", scope, "u_ram.u_macro.ren_in",
                          "0.75", "six lanes read six different banks of eight in every cycle",
                          "ren_q (bank read address register)", gate=True))
        ports.append(Port(f"slot memory {g} write", "fakeregfile_128x64", scope, "u_ram.u_macro.wen_in",
                          "1", "every ingress word is written, valid or not (enable tied high)",
                          "constant 1",
                          needed="wvalid_q", needed_note="words that are valid and aligned"))
    for page in range(2):
        scope = "u_tap"
        ports.append(Port(f"tap map page {page} read", "fakeregfile_64x64", scope,
                          f"u_map_page{page}.u_macro.ren_in",
                          "1 or 0", "only the active page is read, one row a cycle",
                          f"ren{page}_q", gate=True))
        ports.append(Port(f"tap map page {page} write", "fakeregfile_64x64", scope,
                          f"u_map_page{page}.u_macro.wen_in",
                          "~0", "the sweep and TAP_WRITE commands only",
                          f"wen{page}_q", gate=True))
    ports.append(Port("substitution map read", "fakeregfile_64x64", "u_generator", "u_submap.u_macro.ren_in",
                      "1", "one row a cycle, whatever the map holds", "rd_q"))
    ports.append(Port("substitution map write", "fakeregfile_64x64", "u_generator", "u_submap.u_macro.wen_in",
                      "~0", "the sweep and SUB_WRITE commands only", "wmap_en_q", gate=True))
    for m in range(STATE_MACROS):
        scope = "u_generator"
        entry = f"(sub_q[{8 * m + 3}] | sub_q[{8 * m + 7}])"
        ports.append(Port(f"generator state {m} read", "fakeregfile_64x64", scope,
                          f"g_state[{m}].u_genstate.u_macro.ren_in",
                          "1", "one row a cycle, read before the map row says whether it is used", "rd_q",
                          needed=entry, needed_note=f"rows whose entry enables group {2 * m} or {2 * m + 1}"))
        ports.append(Port(f"generator state {m} write", "fakeregfile_64x64", scope,
                          f"g_state[{m}].u_genstate.u_macro.wen_in",
                          "substituted share", f"write-back of substituted words of groups {2 * m} and {2 * m + 1}",
                          f"wst_en_q[{m}]", gate=True))
    for lane in range(LANES):
        scope = f"g_lane[{lane}].u_lane"
        ports.append(Port(f"checker state {lane} read", "fakeregfile_64x64", scope, "u_chkstate.u_macro.ren_in",
                          "1", "every lane word meets its slot's row", "read_enable"))
        ports.append(Port(f"checker state {lane} write", "fakeregfile_64x64", scope, "u_chkstate.u_macro.wen_in",
                          "1", "two rows written back in every clk_div2 cycle", "write_enable"))
    for pair in range(PAIRS):
        scope = f"g_pair[{pair}].u_errcount"
        work = ("issue & (|pass_errors | (count_req & count_lane[2:1] == 2'd" + str(pair) + "))")
        ports.append(Port(f"error count {pair} read", "fakeregfile_64x64", scope, "u_errram.u_macro.ren_in",
                          "1", "every returning pair reads its row", "read_enable",
                          needed=work, needed_note="passes with bit errors, or while a count read waits"))
        ports.append(Port(f"error count {pair} write", "fakeregfile_64x64", scope, "u_errram.u_macro.wen_in",
                          "1", "every returning pair writes its row back", "write_enable",
                          needed=work, needed_note="passes with bit errors, or while a count read waits"))
    return ports


PORTS = _ports()

lanes = [f"g_lane[{lane}].u_lane" for lane in range(LANES)]
checkers = [f"g_lane[{lane}].u_lane.u_checker" for lane in range(LANES)]
pairs = [f"g_pair[{pair}].u_errcount" for pair in range(PAIRS)]
banks = [f"u_tap.g_bank[{g}].u_bank" for g in range(BANKS)]


def _groups():
    reset = r"u_clocks/u_reset_fast/timed_stage\[1\]"
    sweep = r"u_sweep/sweep_pending|" + reset
    g = []
    # Sweep and ingress
    g.append(Group("sweep counter", "fast", ["u_sweep"], ["sweep_pending", "sweep_row"],
                   "rst_fast | sweep_pending", r"^u_sweep/", kind="control", enable_from=sweep, levels=1))
    g.append(Group("ingress west data", "fast", ["u_ingress"], ["data_q"], "1",
                   r"^u_ingress/data_q\[", kind="datapath"))
    g.append(Group("ingress start, valid, slot counter, alignment", "fast", ["u_ingress"],
                   ["start_q", "valid_q", "cnt_q", "quiet_q", "page_q", "aligned_q", "misalign_q",
                    "cur_slot_q", "cur_jump_q", "cur_valid_q"], "1",
                   r"^u_ingress/(start_q|valid_q|cnt_q|quiet_q|page_q|aligned_q|misalign_q|cur_slot_q|cur_jump_q|cur_valid_q)",
                   kind="control"))
    g.append(Group("ingress start timers", "fast", ["u_ingress"] * 8,
                   ["since_q[{i}]"], "start_q[{i}] | (since_q[{i}] != 7'd127)", r"^u_ingress/since_q\[",
                   kind="counter"))
    # Slot banks
    g.append(Group("bank write registers", "fast", banks, ["wdata_q", "wrow_q", "wvalid_q"], "1",
                   r"^u_tap/g_bank\[\d\]\.u_bank/(wdata_q|wrow_q|wvalid_q)", kind="datapath"))
    g.append(Group("bank read address", "fast", banks, ["ren_q", "rslot_q"], "1",
                   r"^u_tap/g_bank\[\d\]\.u_bank/(ren_q|rslot_q)", kind="control"))
    g.append(Group("valid flags, 16-row blocks", "fast",
                   [f"u_tap.g_bank[{b}].u_bank" for b in range(BANKS) for _ in range(8)],
                   ["vflag_q[16 * {k} +: 16]"], "rst_fast | (wrow_q[6:4] == 3'd{k})",
                   r"^u_tap/g_bank\[\d\]\.u_bank/vflag_q\[", kind="idle words",
                   enable_from=r"u_tap/g_bank\[\d\]\.u_bank/wrow_q\[[456]\]|" + reset, levels=3, gate=True))
    g.append(Group("bank valid read", "fast", banks, ["vread_q", "bank_valid_q"], "1",
                   r"^u_tap/g_bank\[\d\]\.u_bank/(vread_q|bank_valid_q)", kind="control"))
    g.append(Group("bank read data", "fast", banks, ["bank_data_q"], "1",
                   r"^u_tap/g_bank\[\d\]\.u_bank/bank_data_q", enable="u_ram.u_macro.ren_in",
                   enable_note="macro read in the cycle before (a new flop after ren_q)",
                   kind="datapath", enable_from=r"u_tap/g_bank\[\d\]\.u_bank/ren_q", levels=0, gate=True))
    # Tap
    g.append(Group("tap map write row and data", "fast", ["u_tap"], ["wrow_q", "wdata_q"], "1",
                   r"^u_tap/(wrow_q|wdata_q)", enable="sweep_active | tap_write",
                   enable_note="map write (the data is used only with it)", kind="map write",
                   enable_from=sweep + r"|u_cmd_fast/tap_write", levels=2, gate=True))
    g.append(Group("tap control", "fast", ["u_tap"],
                   ["wen0_q", "wen1_q", "active_q", "commit_done_q", "ren0_q", "ren1_q", "mrow_q", "dpage_q",
                    "pv_b_q", "pv_c_q", "pv_d_q", "pv_e_q", "pv_f_q", "pv_g_q", "conflict_q", "oslot1_q",
                    "oslot2_q", "lane_slot_q", "lane_cycle_q"], "1",
                   r"^u_tap/(wen0_q|wen1_q|active_q|commit_done_q|ren0_q|ren1_q|mrow_q|dpage_q|pv_._q|conflict_q|oslot1_q|oslot2_q|lane_slot_q|lane_cycle_q)",
                   kind="control"))
    g.append(Group("tap map data", "fast", ["u_tap"], ["map_q"], "1", r"^u_tap/map_q", kind="datapath"))
    g.append(Group("decoder registers", "fast", ["u_tap"],
                   ["dec_en_q"] + [f"dec_slot_q[{b}]" for b in range(BANKS)], "1",
                   r"^u_tap/(dec_en_q|dec_slot_q)", kind="datapath"))
    g.append(Group("lane select pipeline", "fast", ["u_tap"],
                   ["ok1_q", "ok2_q", "ok3_q", "ok4_q"] +
                   [f"bsel{s}_q[{lane}]" for s in range(1, 5) for lane in range(LANES)], "1",
                   r"^u_tap/(ok\d_q|bsel\d_q)", kind="datapath"))
    g.append(Group("lane registers", "fast", ["u_tap"],
                   [f"lane_data_q[{lane}]" for lane in range(LANES)] + ["lane_valid_q"], "1",
                   r"^u_tap/(lane_data_q|lane_valid_q)", kind="datapath"))
    # Generator
    g.append(Group("generator read control", "fast", ["u_generator"],
                   ["active_q", "commit_done_q", "rd_q", "rd_row_q", "rd_half_q", "half_b_q", "pv_b_q", "pv_c_q",
                    "wmap_en_q", "wmap_cmd_q", "wmap_lo_q", "wmap_hi_q", "wst_row_q", "wst_en_q", "wst_lo_q",
                    "wst_hi_q", "sel_q", "pending_q"], "1",
                   r"^u_generator/(active_q|commit_done_q|rd_q|rd_row_q|rd_half_q|half_b_q|pv_b_q|pv_c_q|wmap_en_q|wmap_cmd_q|wmap_lo_q|wmap_hi_q|wst_row_q|wst_en_q|wst_lo_q|wst_hi_q|sel_q|pending_q)",
                   kind="control"))
    g.append(Group("substitution map write row and data", "fast", ["u_generator"], ["wmap_row_q", "wmap_data_q"],
                   "1", r"^u_generator/(wmap_row_q|wmap_data_q)", enable="sweep_active | sub_write_req",
                   enable_note="sweep or a waiting SUB_WRITE (a superset of the map write)", kind="map write",
                   enable_from=sweep + r"|u_cmd_fast/sub_write_req", levels=2, gate=True))
    g.append(Group("generator map and state data", "fast", ["u_generator"],
                   ["sub_q"] + [f"state_q[{k}]" for k in range(8)], "1",
                   r"^u_generator/(sub_q|state_q)", kind="generator state"))
    g.append(Group("generator word queue, per group", "fast", ["u_generator"] * 8,
                   ["word_q[{i}]", "pat_q[{i}]"], "1", r"^u_generator/(word_q|pat_q)\[",
                   enable="sub_q[4 * {i} + 3] & pv_c_q",
                   enable_note="the row's entry enables the group (a superset of sel_q)", kind="generator state",
                   enable_from=r"u_generator/(sub_q\[\d+\]|pv_c_q)", levels=1, gate=True))
    g.append(Group("generator state write-back, per macro", "fast", ["u_generator"] * 4,
                   ["wst_data_q[2 * {i}]", "wst_data_q[2 * {i} + 1]"], "1", r"^u_generator/wst_data_q\[",
                   enable="sweep_active | gen_sub[2 * {i}] | gen_sub[2 * {i} + 1]",
                   enable_note="the macro's write enable (the data is used only with it)", kind="generator state",
                   enable_from=sweep + r"|u_generator/sel_q|u_ingress/(cur_valid_q|cur_jump_q)", levels=2, gate=True))
    # Egress
    g.append(Group("egress pipeline", "fast", ["u_egress"],
                   ["s2_data_q", "s2_start_q", "s2_valid_q", "s3_data_q", "s3_start_q", "s3_valid_q",
                    "s4_data_q", "s4_start_q", "s4_valid_q"], "1", r"^u_egress/", kind="datapath"))
    # Lanes on clk_fast
    g.append(Group("lane clear control", "fast", lanes, ["pending", "clearing", "ready", "clear_row"], "1",
                   r"^g_lane\[\d\]\.u_lane/(pending|clearing|ready|clear_row)", kind="counter"))
    g.append(Group("lane read, access and row stages", "fast", lanes,
                   ["read_enable", "read_row", "input_word", "input_valid", "input_cycle", "input_clean",
                    "wait_word", "wait_valid", "wait_slot", "wait_cycle", "wait_clean",
                    "row_state", "row_word", "row_valid", "row_slot", "row_cycle", "row_clean"], "1",
                   r"^g_lane\[\d\]\.u_lane/(read_enable|read_row|input_|wait_|row_)", kind="datapath"))
    g.append(Group("lane even register", "fast", lanes, ["even_word", "even_valid", "even_state", "even_clean"],
                   "!row_slot[0]", r"^g_lane\[\d\]\.u_lane/even_", kind="checker state",
                   enable_from=r"g_lane\[\d\]\.u_lane/row_slot\[0\]", levels=1, gate=True))
    g.append(Group("lane pair register", "fast", lanes,
                   ["pair_word", "pair_valid", "pair_state", "pair_cycle", "pair_slot", "pair_clean"],
                   "row_slot[0]", r"^g_lane\[\d\]\.u_lane/pair_(word|valid|state|cycle|slot|clean)",
                   kind="checker state", enable_from=r"g_lane\[\d\]\.u_lane/row_slot\[0\]", levels=0, gate=True))
    g.append(Group("lane pair records", "fast", lanes,
                   ["record_taken", "record_clean", "record_slot[0]", "record_slot[1]", "record_slot[2]",
                    "record_slot[3]"], "rst_fast | div2_tick", r"^g_lane\[\d\]\.u_lane/record_", kind="checker state",
                   enable_from=r"u_clocks/u_divider/div2_tick|" + reset, levels=1, gate=True))
    g.append(Group("lane write-back and count pass", "fast", lanes,
                   ["pair_present", "pair_fresh", "result_even", "result_odd", "write_enable", "write_row",
                    "write_data", "pass", "pass_row", "pass_errors", "pass_locked"], "1",
                   r"^g_lane\[\d\]\.u_lane/(pair_present|pair_fresh|result_even|result_odd|write_|pass)",
                   kind="datapath"))
    # Error counts
    g.append(Group("count pass history", "fast", pairs, ["last_valid", "older_valid", "last_row", "older_row"],
                   "rst_fast | issue", r"^g_pair\[\d\]\.u_errcount/(last_|older_)", kind="counter"))
    g.append(Group("count read-modify-write stages", "fast", pairs,
                   ["read_enable", "read_row", "issue_errors", "issue_locked", "issue_near", "issue_far",
                    "issue_valid", "fetch_valid", "fetch_row", "fetch_errors", "fetch_locked", "fetch_near",
                    "fetch_far", "stored", "add_valid", "add_row", "add_errors", "add_locked", "add_serve",
                    "add_clear", "add_half", "write_enable", "write_row", "count_done"], "1",
                   r"^g_pair\[\d\]\.u_errcount/(read_|issue_|fetch_|stored|add_|write_enable|write_row|count_done)",
                   kind="datapath"))
    g.append(Group("count write data", "fast", pairs, ["write_data"], "sweep_active | add_valid",
                   r"^g_pair\[\d\]\.u_errcount/write_data", kind="counter"))
    g.append(Group("count history", "fast", pairs, ["history"], "add_valid",
                   r"^g_pair\[\d\]\.u_errcount/history", kind="counter"))
    g.append(Group("count reply", "fast", pairs, ["count_value", "count_locked"], "serve",
                   r"^g_pair\[\d\]\.u_errcount/count_(value|locked)", kind="idle words",
                   enable_from=r"g_pair\[\d\]\.u_errcount/add_serve|u_cmd_fast/count_req", levels=1, gate=True))
    # Command unit
    g.append(Group("command inputs from clk_div4", "fast", ["u_cmd_fast"],
                   ["request", "opcode", "argument", "slot", "lane", "tap_data", "sub_data"], "1",
                   r"^u_cmd_fast/(request|opcode|argument|slot|lane|tap_data|sub_data)",
                   enable="probe_div4_late",
                   enable_note="the cycle after a clk_div4 edge (a new flop after the divider's tick)",
                   kind="configuration", enable_from=r"u_clocks/u_divider/div4_enable", levels=0, gate=True))
    g.append(Group("command sequencer", "fast", ["u_cmd_fast"],
                   ["state", "cmd_ack", "tap_write", "sub_write_req", "tap_commit_req", "sub_commit_req",
                    "gen_insert", "flag_clear", "count_req"], "1",
                   r"^u_cmd_fast/(state|cmd_ack|tap_write|sub_write_req|tap_commit_req|sub_commit_req|gen_insert|flag_clear|count_req)",
                   kind="control"))
    g.append(Group("command result", "fast", ["u_cmd_fast"], ["cmd_value", "cmd_locked", "refused", "cmd_not_ready"],
                   "start | (state == 2'd2) | (count_req & count_done)",
                   r"^u_cmd_fast/(cmd_value|cmd_locked|refused|cmd_not_ready)", kind="idle words",
                   enable_from=r"u_cmd_fast/(state|request|count_req)|g_pair\[\d\]\.u_errcount/count_done",
                   levels=3, gate=True))
    g.append(Group("clock, divider and reset registers", "fast", ["u_clocks"],
                   ["u_divider.phase", "u_divider.pause", "u_divider.sync_sample", "u_divider.sync_previous",
                    "u_divider.sync_rise", "u_divider.sync_carry", "u_divider.realign", "u_divider.all_reset",
                    "u_divider.div2_enable", "u_divider.div4_enable", "u_divider.div2_tick", "u_divider.div4_tick",
                    "div2_reset_fast", "div4_reset_fast"], "1",
                   r"^u_clocks/", kind="clocks"))
    # Checkers on clk_div2
    g.append(Group("checker capture", "div2", checkers,
                   ["capture_enable", "capture_pattern", "capture_cycle", "capture_word", "capture_valid",
                    "capture_state"], "1", r"^g_lane\[\d\]\.u_lane/u_checker/capture_", kind="datapath"))
    g.append(Group("checker prediction, tally and result", "div2", checkers,
                   ["predict_pattern", "predict_cycle", "tally_pattern", "tally_cycle"] +
                   [f"g_slot[{h}].{name}" for h in range(2) for name in
                    ["predict_difference", "predict_tail", "predict_clear", "predict_restart", "predict_valid",
                     "predict_locked", "predict_good", "predict_bad", "predict_seeded", "tally_errors",
                     "tally_match", "tally_line_tail", "tally_expected_tail", "tally_clear", "tally_restart",
                     "tally_valid", "tally_locked", "tally_good", "tally_bad", "tally_seeded", "result_row",
                     "result_count"]], "1",
                   r"^g_lane\[\d\]\.u_lane/u_checker/(predict_|tally_|g_slot)", kind="datapath"))
    g.append(Group("test-port registers", "div2", ["u_testport"], ["tp_data", "tp_start", "tp_valid"], "1",
                   r"^u_testport/", kind="datapath"))
    # Configuration on clk_div4
    g.append(Group("handshake samples", "div4", ["u_cfg"],
                   ["ack_sample", "not_ready_sample", "value_sample", "locked_sample"], "1",
                   r"^u_cfg/(ack_sample|not_ready_sample|value_sample|locked_sample)", kind="configuration"))
    g.append(Group("packet header fields", "div4", ["u_cfg"],
                   ["header_opcode", "header_lane", "header_slot", "header_argument"], "rx_header",
                   r"^u_cfg/header_(opcode|lane|slot|argument)", kind="configuration"))
    g.append(Group("packet payload", "div4", ["u_cfg"], ["payload[0]", "payload[1]"], "(state == 3'd2) & rx_take",
                   r"^u_cfg/payload", kind="configuration"))
    g.append(Group("checker mode registers", "div4", ["u_cfg"], ["checker_enable", "checker_pattern"],
                   "rst_div4 | mode_write", r"^u_cfg/checker_", kind="configuration"))
    g.append(Group("receiver and reply control", "div4", ["u_cfg"],
                   ["state", "rx_ready", "cmd_req", "header_pending", "result_zero", "word_count",
                    "u_tx.tx_valid", "u_tx.words_left", "u_tx.second_word"], "1",
                   r"^u_cfg/(state|rx_ready|cmd_req|header_pending|result_zero|word_count|u_tx/(tx_valid|words_left|second_word))",
                   kind="control"))
    g.append(Group("reply word", "div4", ["u_cfg.u_tx"], ["cfg_tx_data"],
                   "reply_start | (tx_take & (words_left != 2'd0))", r"^u_cfg/u_tx/cfg_tx_data",
                   kind="configuration"))
    return g


GROUPS = _groups()


def instances(group):
    """Scopes of a group with the index that its templates take."""
    if group.name.startswith("valid flags"):
        return [(scope, {"k": n % 8}) for n, scope in enumerate(group.scopes)]
    return [(scope, {"i": n}) for n, scope in enumerate(group.scopes)]
