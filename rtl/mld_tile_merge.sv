// Merge of sorted candidate lists, keeping the first RESULT_LENGTH entries.
// List a holds lower codewords than list a + 1, so between lists a tie goes
// to the lower list and the result is ordered by metric and then codeword.
// Only the pairs that can decide a kept place are compared, all at once, and
// an entry takes place k when exactly k entries go ahead of it.
module mld_tile_merge
  import mld_pkg::*;
#(
  parameter int WAYS = 2,
  parameter int LENGTH = 1,
  parameter int RESULT_LENGTH = 2,
  parameter int TAG_W = 1
) (
  input  logic [WAYS-1:0][LENGTH-1:0][CANDIDATE_W-1:0] list_metric,
  input  logic [WAYS-1:0][LENGTH-1:0][TAG_W-1:0] list_tag,
  output logic [RESULT_LENGTH-1:0][CANDIDATE_W-1:0] metric,
  output logic [RESULT_LENGTH-1:0][TAG_W+((WAYS > 2) ? 2 : 1)-1:0] tag
);

  localparam int WAY_W = (WAYS > 2) ? 2 : 1;
  localparam int ENTRIES = WAYS * LENGTH;
  localparam int RANK_W = 5;

  logic [ENTRIES-1:0][CANDIDATE_W-1:0] entry_metric;
  logic [ENTRIES-1:0][TAG_W+WAY_W-1:0] entry_tag;

  // ahead[x][y]: entry x goes ahead of entry y
  logic [ENTRIES-1:0][ENTRIES-1:0] ahead;

  for (genvar x = 0; x < ENTRIES; x++) begin : entry
    localparam int WAY = x / LENGTH;
    localparam int POSITION = x % LENGTH;
    assign entry_metric[x] = list_metric[WAY][POSITION];
    assign entry_tag[x] = {WAY_W'(WAY), list_tag[WAY][POSITION]};

    for (genvar y = 0; y < ENTRIES; y++) begin : against
      localparam int OTHER_WAY = y / LENGTH;
      localparam int OTHER_POSITION = y % LENGTH;
      if (WAY == OTHER_WAY) begin : same_list
        assign ahead[x][y] = POSITION < OTHER_POSITION;
      end else if (POSITION + OTHER_POSITION >= RESULT_LENGTH) begin : not_needed
        assign ahead[x][y] = 1'b0;
      end else if (WAY < OTHER_WAY) begin : compared
        assign ahead[x][y] = list_metric[WAY][POSITION] <= list_metric[OTHER_WAY][OTHER_POSITION];
      end else begin : mirrored
        assign ahead[x][y] = ~ahead[y][x];
      end
    end
  end

  // entries of other lists that go ahead, counted only where they can matter
  logic [RESULT_LENGTH-1:0][ENTRIES-1:0] take;

  for (genvar y = 0; y < ENTRIES; y++) begin : rank
    localparam int WAY = y / LENGTH;
    localparam int POSITION = y % LENGTH;
    logic [ENTRIES-1:0] counted;

    for (genvar x = 0; x < ENTRIES; x++) begin : candidate
      if (x / LENGTH != WAY && x % LENGTH + POSITION < RESULT_LENGTH) begin : relevant
        assign counted[x] = ahead[x][y];
      end else begin : ignored
        assign counted[x] = 1'b0;
      end
    end

    logic [RANK_W-1:0] ahead_count;

    always_comb begin
      ahead_count = '0;
      for (int x = 0; x < ENTRIES; x++) begin
        ahead_count = ahead_count + RANK_W'(counted[x]);
      end
    end

    for (genvar k = 0; k < RESULT_LENGTH; k++) begin : place
      if (k < POSITION) begin : too_early
        assign take[k][y] = 1'b0;
      end else begin : possible
        assign take[k][y] = ahead_count == RANK_W'(k - POSITION);
      end
    end
  end

  for (genvar k = 0; k < RESULT_LENGTH; k++) begin : place
    logic [CANDIDATE_W-1:0] place_metric;
    logic [TAG_W+WAY_W-1:0] place_tag;
    logic [ENTRIES-1:0] chosen;

    assign chosen = take[k];

    always_comb begin
      place_metric = '0;
      place_tag = '0;
      for (int y = 0; y < ENTRIES; y++) begin
        if (chosen[y]) begin
          place_metric = place_metric | entry_metric[y];
          place_tag = place_tag | entry_tag[y];
        end
      end
    end

    assign metric[k] = place_metric;
    assign tag[k] = place_tag;
  end

endmodule
