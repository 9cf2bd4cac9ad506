module latency_probe
  import spg_pkg::*;
(
  input logic               clk,
  input logic               core_rst_n,
  input logic [1:0]         xbar_req_valid,
  input logic [1:0]         xbar_rsp_valid_q,
  input logic [2*BWORD_W-1:0] xbar_rsp_data_q,
  input logic               value_waiting,
  input logic               operand_hold,
  input logic [LANES*32-1:0] operand_word
);

  int tile;
  longint cycle = 0;
  longint request_cycle [$];
  logic request_granted [$];
  longint expected_cycle = -1;
  longint expected_request;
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

  // value words travel on port 0 and return in request order. a word that meets no other request for its
  // bank, finds no earlier word waiting and no lane hold must be in the operand registers the next cycle,
  // where the first group of the word lands; every other word is only counted
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (core_rst_n) begin
      if (expected_cycle == cycle) begin
        automatic int latency = int'(cycle - expected_request);
        if (operand_word !== expected_data[LANES*32-1:0])
          mismatched++;
        uncontended++;
        worst_uncontended = latency > worst_uncontended ? latency : worst_uncontended;
        worst_any = latency > worst_any ? latency : worst_any;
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
          if (granted && !value_waiting && !operand_hold) begin
            expected_request = requested;
            expected_data = xbar_rsp_data_q[BWORD_W-1:0];
            expected_cycle = cycle + 1;
          end else begin
            contended++;
            worst_any = int'(cycle - requested) + 1 > worst_any ? int'(cycle - requested) + 1 : worst_any;
          end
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
