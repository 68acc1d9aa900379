// Port checks of the four-state reset simulation, one row per rule and port

  localparam CHECKS = 128;

  reg [8*24-1:0] check_port [0:CHECKS-1];
  reg [8*8-1:0]  check_rule [0:CHECKS-1];
  integer        check_samples [0:CHECKS-1];
  integer        check_wrong [0:CHECKS-1];
  real           check_first [0:CHECKS-1];
  integer        check_count = 0;
  integer        check_width [0:CHECKS-1];

  function integer check_row(input [8*8-1:0] rule, input [8*24-1:0] port, input integer width);
    integer row;
    integer found;
    begin
      found = -1;
      for (row = 0; row < check_count; row = row + 1)
        if (check_port[row] == port && check_rule[row] == rule)
          found = row;
      if (found < 0) begin
        found = check_count;
        check_port[found] = port;
        check_rule[found] = rule;
        check_width[found] = width;
        check_samples[found] = 0;
        check_wrong[found] = 0;
        check_count = check_count + 1;
      end
      check_row = found;
    end
  endfunction

  task count(input integer row, input wrong);
    begin
      check_samples[row] = check_samples[row] + 1;
      if (wrong) begin
        if (check_wrong[row] == 0) begin
          check_first[row] = $realtime;
        end
        check_wrong[row] = check_wrong[row] + 1;
      end
    end
  endtask

  // Every bit 0 or 1
  task known(input [8*24-1:0] port, input integer width, input [511:0] value);
    count(check_row("known", port, width), ^value === 1'bx);
  endtask

  // Every bit 0, for ports that the specification holds low in reset
  task zero(input [8*24-1:0] port, input integer width, input [511:0] value);
    count(check_row("zero", port, width), value !== 512'd0);
  endtask

  // Known whenever its valid is 1
  task payload(input [8*24-1:0] port, input integer width, input valid, input [511:0] value);
    if (valid === 1'b1)
      count(check_row("payload", port, width), ^value === 1'bx);
    else
      count(check_row("payload", port, width), 1'b0);
  endtask

  task report(input [8*80-1:0] title);
    integer row;
    integer failed;
    begin
      failed = 0;
      $display("four-state: %0s", title);
      $display("four-state: %-8s %-24s %6s %8s %8s %s", "rule", "port", "width", "samples", "wrong", "first wrong (ns)");
      for (row = 0; row < check_count; row = row + 1) begin
        if (check_wrong[row] != 0)
          $display("four-state: %-8s %-24s %6d %8d %8d %0.3f", check_rule[row], check_port[row],
                   check_width[row], check_samples[row], check_wrong[row], check_first[row]);
        else
          $display("four-state: %-8s %-24s %6d %8d %8d", check_rule[row], check_port[row],
                   check_width[row], check_samples[row], 0);
        if (check_wrong[row] != 0 || check_samples[row] == 0)
          failed = failed + 1;
      end
      if (check_count == 0 || failed != 0)
        $display("FOUR-STATE FAIL (%0d of %0d rows)", failed, check_count);
      else
        $display("FOUR-STATE PASS (%0d rows)", check_count);
    end
  endtask
