module spg_tb_reg_checker
  import spg_tb_pkg::*;
(
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        enable,
  input logic        reg_req,
  input logic        reg_we,
  input logic        reg_ack,
  input logic [31:0] reg_rdata
);

  bit req_before = 0;
  bit ack_before = 0;
  bit waiting = 0;
  bit read_open = 0;
  logic [31:0] read_value = 0;

  always @(posedge reg_clk) begin
    if (!enable) begin
      waiting = 0;
      read_open = 0;
      req_before = 0;
      ack_before = 0;
    end else if (!reg_rst_n) begin
      if (reg_ack !== 1'b0)
        bench_error("reg_ack high while reg_rst_n is low");
      waiting = 0;
      read_open = 0;
      req_before = 0;
      ack_before = 0;
    end else begin
      if ($isunknown(reg_ack))
        bench_error("reg_ack is unknown after reset");

      if (reg_req && !req_before)
        waiting = 1;

      if (reg_ack && !ack_before) begin
        if (!waiting || !reg_req)
          bench_error("reg_ack rose with no reg_req waiting for it");
        waiting = 0;
        read_open = !reg_we;
        read_value = reg_rdata;
        if (read_open && $isunknown(reg_rdata))
          bench_error($sformatf("reg_rdata unknown with reg_ack: %h", reg_rdata));
      end else if (reg_ack && read_open && reg_rdata !== read_value) begin
        bench_error($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", read_value,
                              reg_rdata));
      end

      if (!reg_ack && ack_before && reg_req)
        bench_error("reg_ack fell while reg_req was still high");
      if (!reg_ack)
        read_open = 0;

      req_before = reg_req;
      ack_before = reg_ack;
    end
  end

endmodule
