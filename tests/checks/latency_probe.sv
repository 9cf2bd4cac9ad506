module latency_probe
  import spg_pkg::*;
(
  input logic               clk,
  input logic               core_rst_n,
  input logic [1:0]         xbar_req_valid,
  input logic [1:0]         xbar_rsp_valid_q,
  input logic [2*BWORD_W-1:0] xbar_rsp_data_q,
  input logic               value_take,
  input logic               value_waiting,
  input logic               operand_hold,
  input logic [BWORD_W-1:0] operand_word
);

  int tile;
  longint cycle = 0;
  longint request_cycle [$];
  logic request_granted [$];
  longint response_request [$];
  logic response_clean [$];
  logic [BWORD_W-1:0] response_data [$];
  longint expected_cycle = -1;
  longint expected_request;
  logic expected_clean;
  logic [BWORD_W-1:0] expected_data;

  int uncontended = 0;
  int contended = 0;
  int mismatched = 0;
  int bank_waits = 0;
  int queue_waits = 0;
  int lane_waits = 0;
  int worst_crossbar = 0;
  int worst_uncontended = 0;
  int worst_any = 0;

  // the tile's index is the digit after u_tile in the probe's own path
  initial begin
    string path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_tile")
        tile = path.substr(i + 6, i + 6).atoi();
  end

  // value words travel on port 0 and return in request order, and the lanes take them in that order
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (core_rst_n) begin
      if (expected_cycle == cycle) begin
        automatic int latency = int'(cycle - expected_request);
        if (operand_word !== expected_data)
          mismatched++;
        worst_any = latency > worst_any ? latency : worst_any;
        if (expected_clean) begin
          uncontended++;
          worst_uncontended = latency > worst_uncontended ? latency : worst_uncontended;
        end else begin
          contended++;
        end
        expected_cycle = -1;
      end

      if (xbar_req_valid[0]) begin
        request_cycle.push_back(cycle);
        request_granted.push_back(latency_harness.arrival_granted[tile]);
      end

      if (xbar_rsp_valid_q[0]) begin
        if (request_cycle.size() == 0) begin
          $display("error: tile %0d returned a value word that it never requested", tile);
          mismatched++;
        end else begin
          automatic longint requested = request_cycle.pop_front();
          automatic logic granted = request_granted.pop_front();
          if (granted && int'(cycle - requested) > worst_crossbar)
            worst_crossbar = int'(cycle - requested);
          bank_waits += int'(!granted);
          queue_waits += int'(granted && value_waiting);
          lane_waits += int'(granted && !value_waiting && operand_hold);
          response_request.push_back(requested);
          response_clean.push_back(granted && !value_waiting && !operand_hold);
          response_data.push_back(xbar_rsp_data_q[BWORD_W-1:0]);
        end
      end

      if (value_take) begin
        if (response_request.size() == 0) begin
          $display("error: tile %0d loaded its lanes with no value word", tile);
          mismatched++;
        end else begin
          expected_request = response_request.pop_front();
          expected_clean = response_clean.pop_front();
          expected_data = response_data.pop_front();
          expected_cycle = cycle + 1;
        end
      end
    end
  end

  final begin
    $display("tile %0d value words %0d uncontended, %0d contended, %0d mismatched", tile, uncontended, contended,
             mismatched);
    $display("tile %0d waits: %0d met another request for the bank, %0d queued behind earlier words, %0d found the lanes held",
             tile, bank_waits, queue_waits, lane_waits);
    $display("tile %0d worst latency %0d cycles uncontended, %0d with contention, crossbar half %0d cycles", tile,
             worst_uncontended, worst_any, worst_crossbar);
  end

endmodule
