// Reset synchronizer: releases STAGES clocks after the raw reset.
// By default the raw reset is ANDed in after the chain so that assertion does not wait for a
// clock edge, which is safe only where the raw reset puts the whole domain into reset. A reset
// carried into a domain that keeps running turns ASYNC_ASSERT off and asserts through the chain.
module reset_sync #(
  parameter int STAGES = 2,
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clock,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  if (ASYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clock) begin
      if (!raw_rst_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[STAGES-2:0], 1'b1};
      end
    end

    assign rst_n = raw_rst_n & stage[STAGES-1];
  end else begin : g_sync_assert
    always_ff @(posedge clock) begin
      stage <= {stage[STAGES-2:0], raw_rst_n};
    end

    assign rst_n = stage[STAGES-1];
  end

endmodule
