# Testbench lines for the lane-flag flops of a netlist
BEGIN { print "// Lane-flag flops of " netlist ", written by tests/capture/run.sh"; count = 0 }
/^ *[A-Za-z0-9_]+ +[^ ]+ +\(/ { cell = $1; instance = $2 }
/^ *wire lane_flags_take;/ { take = 1 }
match($0, /\.QN\(lane_flags_[0-9]+_flag_n\)/) {
    lane = substr($0, RSTART + 15, RLENGTH - 23)
    flops[count] = instance; cells[count] = cell; lanes[count] = lane; count++
}
END {
    if (count > 0) {
        print "`define LANE_FLAG_FLOPS " count
        print "wire flag_flop [" count "];"
        print "string flag_name [" count "];"
        print "int flag_lane [" count "];"
        for (flop = 0; flop < count; flop++) {
            printf "assign flag_flop[%d] = dut.%s .QN;\n", flop, flops[flop]
            printf "initial begin flag_name[%d] = \"%s (%s)\"; flag_lane[%d] = %s; end\n",
                flop, flops[flop], cells[flop], flop, lanes[flop]
        }
        print "task automatic hide_flags();"
        for (flop = 0; flop < count; flop++) printf "    force dut.%s .QN = 1'bx;\n", flops[flop]
        print "endtask"
        print "task automatic release_flags();"
        for (flop = 0; flop < count; flop++) printf "    release dut.%s .QN;\n", flops[flop]
        print "endtask"
    }
    if (take) print "`define LANE_FLAGS_TAKE dut.lane_flags_take"
}
