// Batcher odd-even merge sorting network over RUN records, pipelined.
module fit_sortnet #(
  parameter RUN = 8,
  parameter STAGE_LAYERS = 1
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              in_valid,
  input  wire [RUN*32-1:0] in_data,
  output wire              out_valid,
  output wire [RUN*32-1:0] out_data
);

  function integer log2_of;
    input integer value;
    integer bits;
    begin
      bits = 0;
      while ((1 << bits) < value)
        bits = bits + 1;
      log2_of = bits;
    end
  endfunction

  localparam RUN_BITS = log2_of(RUN);
  localparam LAYERS = RUN_BITS * (RUN_BITS + 1) / 2;

  // Partner of a position in one layer, or the position itself when it
  // passes through. Layer numbering follows the (p, k) loops of the
  // classic formulation, p = 1, 2, 4 ... and k = p, p/2 ... 1.
  // Partner of a position in one layer of Batcher's odd-even merge sort. The
  // arithmetic stays non-negative, since front ends disagree on negative
  // integers in constant functions.
  function integer partner_of;
    input integer layer;
    input integer position;
    integer p;
    integer k;
    integer index;
    integer first;
    integer low;
    begin
      partner_of = position;
      index = 0;
      for (p = 1; p < RUN; p = p * 2) begin
        for (k = p; k >= 1; k = k / 2) begin
          if (index == layer) begin
            first = k % p;
            low = position;
            if (low >= first && ((low - first) % (2 * k)) < k && low + k < RUN && (low / (2 * p)) == ((low + k) / (2 * p)))
              partner_of = low + k;
            if (position >= k + first) begin
              low = position - k;
              if (((low - first) % (2 * k)) < k && (low / (2 * p)) == ((low + k) / (2 * p)))
                partner_of = low;
            end
          end
          index = index + 1;
        end
      end
    end
  endfunction

  // layer_in[l] feeds layer l, layer_in[LAYERS] is the network output
  wire [RUN*32-1:0] layer_in    [0:LAYERS];
  wire              layer_valid [0:LAYERS];

  assign layer_in[0] = in_data;
  assign layer_valid[0] = in_valid;

  genvar layer;
  genvar position;
  generate
    for (layer = 0; layer < LAYERS; layer = layer + 1) begin : gen_layer
      wire [RUN*32-1:0] sorted;
      wire [RUN-1:0]    swap;

      for (position = 0; position < RUN; position = position + 1) begin : gen_position
        localparam PARTNER = partner_of(layer, position);
        wire [31:0] own = layer_in[layer][position*32 +: 32];

        if (PARTNER > position) begin : gen_low
          wire [31:0] other = layer_in[layer][PARTNER*32 +: 32];
          assign swap[position] = own > other;
          assign sorted[position*32 +: 32] = swap[position] ? other : own;
        end else if (PARTNER < position) begin : gen_high
          wire [31:0] other = layer_in[layer][PARTNER*32 +: 32];
          assign swap[position] = 1'b0;
          assign sorted[position*32 +: 32] = swap[PARTNER] ? other : own;
        end else begin : gen_pass
          assign swap[position] = 1'b0;
          assign sorted[position*32 +: 32] = own;
        end
      end

      // Registers follow every STAGE_LAYERS layers, and the last layer is
      // left open for the drain register in the presorter.
      if (((layer + 1) % STAGE_LAYERS) == 0 && layer + 1 < LAYERS) begin : gen_stage
        reg [RUN*32-1:0] stage_data;
        reg              stage_valid;

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            stage_data <= {RUN*32{1'b0}};
            stage_valid <= 1'b0;
          end else begin
            stage_data <= sorted;
            stage_valid <= layer_valid[layer];
          end
        end

        assign layer_in[layer+1] = stage_data;
        assign layer_valid[layer+1] = stage_valid;
      end else begin : gen_open
        assign layer_in[layer+1] = sorted;
        assign layer_valid[layer+1] = layer_valid[layer];
      end
    end
  endgenerate

  assign out_data = layer_in[LAYERS];
  assign out_valid = layer_valid[LAYERS];

endmodule
