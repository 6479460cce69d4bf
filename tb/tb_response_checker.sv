// =============================================================================
// tb_response_checker.sv : response words against the expected stream
// =============================================================================

`timescale 1ns/1ps

module tb_response_checker (
  input  logic         core_clk,
  input  logic         rsp_valid,
  input  logic         rsp_last,
  input  logic [9:0]   rsp_tag,
  input  logic [255:0] rsp_data,
  input  logic         lnk_restart,
  input  logic         dfi_rddata_valid,
  input  logic         return_first,
  input  logic [27:0]  return_address
);

  typedef struct packed {
    logic [9:0]   tag;
    logic [511:0] data;
    logic [27:0]  address;
    logic [31:0]  request;
  } expected_t;

  expected_t expected [$];

  longint cycle = 0;
  bit     in_read = 1'b0;
  bit     restart_level = 1'b0;
  int     completions = 0;
  longint completion_cycle [$];
  longint last_completion = -1;

  // read return latency, measured when the read is the oldest
  bit     measuring = 1'b0;
  longint measure_start;
  int     latency_max = -1;
  int     latency_count = 0;

  function automatic void expect_read(logic [9:0] tag, logic [511:0] data, logic [27:0] address, int request);
    expected.push_back('{tag: tag, data: data, address: address, request: request});
  endfunction

  function automatic string difference(logic [255:0] seen, logic [255:0] wanted);
    for (int i = 0; i < 8; i++)
      if (seen[32*i +: 32] != wanted[32*i +: 32])
        return $sformatf("bits %0d+: %08h, expected %08h", 32 * i, seen[32*i +: 32], wanted[32*i +: 32]);
    return "equal";
  endfunction

  function automatic void error(string text);
    vendace_mrl_tb.report_error($sformatf("response cycle %0d: %s", cycle, text));
  endfunction

  always @(posedge core_clk) begin
    cycle++;

    // A core reset loses every read that has not completed.
    if (lnk_restart && !restart_level) begin
      expected.delete();
      in_read   = 1'b0;
      measuring = 1'b0;
    end
    restart_level = lnk_restart;

    if (dfi_rddata_valid && return_first && !in_read && !measuring && expected.size() > 0
        && last_completion < cycle && return_address == expected[0].address) begin
      measuring = 1'b1;
      measure_start = cycle;
    end

    if (rsp_valid && vendace_mrl_tb.powered) begin
      if (expected.size() == 0) begin
        error($sformatf("unexpected response word, tag %03h last %b", rsp_tag, rsp_last));
      end else if (!in_read) begin
        if (rsp_last)
          error($sformatf("first word of tag %03h has rsp_last set", rsp_tag));
        if (rsp_tag != expected[0].tag)
          error($sformatf("tag %03h, expected %03h (request %0d)", rsp_tag, expected[0].tag, expected[0].request));
        if (rsp_data != expected[0].data[255:0])
          error($sformatf("word 0 of request %0d (tag %03h, line %07h), %s", expected[0].request,
                          expected[0].tag, expected[0].address, difference(rsp_data, expected[0].data[255:0])));
        if (measuring) begin
          measuring = 1'b0;
          latency_count++;
          if (int'(cycle - measure_start) > latency_max)
            latency_max = int'(cycle - measure_start);
        end
        in_read = 1'b1;
      end else begin
        if (!rsp_last)
          error($sformatf("second word of tag %03h lacks rsp_last", rsp_tag));
        if (rsp_tag != expected[0].tag)
          error($sformatf("tag %03h on second word, expected %03h", rsp_tag, expected[0].tag));
        if (rsp_data != expected[0].data[511:256])
          error($sformatf("word 1 of request %0d (tag %03h, line %07h), %s", expected[0].request,
                          expected[0].tag, expected[0].address, difference(rsp_data, expected[0].data[511:256])));
        void'(expected.pop_front());
        in_read = 1'b0;
        completions++;
        completion_cycle.push_back(cycle);
        last_completion = cycle;
      end
    end
  end

endmodule
