// Workload bench of the top with a switching-activity dump over two windows of its run.
`timescale 1ns/1ps

module power_window_tb;

    rxdsp_top_tb bench ();

    string file;
    real first_from_ns;
    real first_to_ns;
    real second_from_ns;
    real second_to_ns;

    // WINDOWS
    // The dump starts at the first window's start, pauses between the windows and stops at the second's end,
    // while the bench runs on to its own checks. The bench itself writes no file.
    initial begin
        if ($value$plusargs("dump_file=%s", file)) begin
            if (!$value$plusargs("first_from_ns=%f", first_from_ns) || !$value$plusargs("first_to_ns=%f", first_to_ns)
                || !$value$plusargs("second_from_ns=%f", second_from_ns)
                || !$value$plusargs("second_to_ns=%f", second_to_ns))
                $fatal(1, "a dump needs the start and end of both windows");
            if (!(first_from_ns < first_to_ns && first_to_ns < second_from_ns && second_from_ns < second_to_ns))
                $fatal(1, "the dump windows are out of order");
            #(first_from_ns);
            $dumpfile(file);
            $dumpvars(0, bench.dut);
            #(first_to_ns - first_from_ns);
            $dumpoff;
            #(second_from_ns - first_to_ns);
            $dumpon;
            #(second_to_ns - second_from_ns);
            $dumpoff;
            $dumpflush;
            $display("DUMP %s windows %0.3f to %0.3f ns and %0.3f to %0.3f ns", file, first_from_ns, first_to_ns,
                     second_from_ns, second_to_ns);
        end
    end

endmodule
