// Forced clock-gate enables for make gating-broken, never part of the sign-off bench
`timescale 1ns/1ps

module dq_gate_faults;
  string fault;

  task automatic wait_edges(input int count);
    repeat (count) @(posedge dq_quant_tb.clk_core);
    #(0.01);
  endtask

  // well inside the traffic of lane 0, with no configuration write in flight
  task automatic wait_busy();
    @(posedge dq_quant_tb.coef_valid[0]);
    wait_edges(300);
    wait (!dq_quant_tb.cfg_busy);
  endtask

  initial begin
    if (!$value$plusargs("gate_fault=%s", fault)) fault = "";
    case (fault)
      "": ;

      // a gate that the design does not have, so the rules miss one
      "census": void'(dq_gate_rules::gate_rules::enroll("dq_quant_tb.dut.u_engine0.u_rate_table.g_row[99].u_gate.u_icg"));

      // a row gate that misses the reset
      "reset": begin
        force dq_quant_tb.dut.u_engine1.u_rate_table.g_row[14].u_gate.enable = 1'b0;
        @(posedge dq_quant_tb.rst_core_n);
        release dq_quant_tb.dut.u_engine1.u_rate_table.g_row[14].u_gate.enable;
      end

      // a root gate held open
      "idle": begin
        @(posedge dq_quant_tb.rst_core_n);
        force dq_quant_tb.dut.u_engine3.u_root_gate.enable = 1'b1;
      end

      // a stage gate that loads with its stage empty, from the lane's first word on
      "stage": begin
        @(posedge dq_quant_tb.coef_valid[0]);
        force dq_quant_tb.dut.u_engine0.u_candidate.u_stage3_gate.enable = 1'b1;
      end

      // a LAMBDA row that opens for one cycle with no write, in mid-traffic
      "lambda_row": begin
        wait_busy();
        force dq_quant_tb.dut.u_config.g_lambda[5].u_row_gate.enable = 1'b1;
        wait_edges(1);
        release dq_quant_tb.dut.u_config.g_lambda[5].u_row_gate.enable;
      end

      // a rate-table row that opens on two cycles in a row, in mid-traffic
      "rate_row": begin
        wait_busy();
        force dq_quant_tb.dut.u_engine2.u_rate_table.g_row[3].u_gate.enable = 1'b1;
        wait_edges(2);
        release dq_quant_tb.dut.u_engine2.u_rate_table.g_row[3].u_gate.enable;
      end

      default: dq_quant_tb.fail($sformatf("unknown gate fault '%s'", fault));
    endcase
  end
endmodule

bind dq_quant_tb dq_gate_faults u_gate_faults ();
