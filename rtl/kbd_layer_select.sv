// Minimum of the frontier distances, lowest slot winning a tie.
module kbd_layer_select
  import kbd_pkg::*;
#(
  parameter int SLOTS = KBEST,
  localparam int ARITY = (SLOTS > 8) ? 3 : 2          // binary up to 8 slots, 3-input nodes at 9
) (
  input  logic [DIST_W-1:0] distance [SLOTS],
  output logic [SLOTS-1:0]  win,
  output logic [DIST_W-1:0] root_dist [ARITY],        // inputs of the root node
  output logic [1:0]        root_choice
);

  function automatic int tree_levels(input int slots, input int arity);
    int levels;
    int width;
    levels = 0;
    width = 1;
    while (width < slots) begin
      width = width * arity;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels(SLOTS, ARITY);
  localparam int LEAVES = ARITY ** LEVELS;

  logic [DIST_W-1:0] node_dist [LEVELS+1][LEAVES];
  logic [1:0]        choice [LEVELS+1][LEAVES];

  logic first_le_second;
  logic first_le_third;
  int third;
  logic second_le_third;
  logic [1:0] pick;
  int group;
  int branch;

  // TREE
  // Leaves are padded with slots that never win, because a tie goes to the lower leaf.
  always_comb begin
    pick = 2'd0;
    third = 0;
    first_le_second = 1'b1;
    first_le_third = 1'b1;
    second_le_third = 1'b1;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (leaf < SLOTS) begin
        node_dist[0][leaf] = distance[leaf];
      end else begin
        node_dist[0][leaf] = {DIST_W{1'b1}};
      end
    end
    for (int level = 0; level <= LEVELS; level++) begin
      for (int node = 0; node < LEAVES; node++) begin
        choice[level][node] = 2'd0;
      end
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < LEAVES; node++) begin
        node_dist[level][node] = {DIST_W{1'b1}};
      end
      for (int node = 0; node < LEAVES / (ARITY ** level); node++) begin
        third = (ARITY == 3) ? ARITY * node + 2 : ARITY * node + 1;
        first_le_third = 1'b1;
        second_le_third = 1'b1;
        first_le_second = node_dist[level-1][ARITY*node] <= node_dist[level-1][ARITY*node+1];
        if (ARITY == 3) begin
          first_le_third = node_dist[level-1][ARITY*node] <= node_dist[level-1][third];
          second_le_third = node_dist[level-1][ARITY*node+1] <= node_dist[level-1][third];
          if (first_le_second && first_le_third) begin
            pick = 2'd0;
          end else if (!first_le_second && second_le_third) begin
            pick = 2'd1;
          end else begin
            pick = 2'd2;
          end
        end else begin
          pick = first_le_second ? 2'd0 : 2'd1;
        end
        choice[level][node] = pick;
        node_dist[level][node] = node_dist[level-1][ARITY*node+int'(pick)];
      end
    end
  end

  // ONE-HOT WINNER
  // Only distances travel up the tree. The winner's slot and child number are taken from the
  // one-hot result in the next cycle, which keeps the loop to compares, selects and one AND.
  always_comb begin
    group = 0;
    branch = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      win[slot] = 1'b1;
      for (int level = 1; level <= LEVELS; level++) begin
        group = slot / (ARITY ** level);
        branch = (slot / (ARITY ** (level - 1))) % ARITY;
        win[slot] = win[slot] & (choice[level][group] == 2'(branch));
      end
    end
  end

  // The root's own choice of distance is left to the next cycle, off the loop.
  always_comb begin
    for (int branch_index = 0; branch_index < ARITY; branch_index++) begin
      root_dist[branch_index] = node_dist[LEVELS-1][branch_index];
    end
  end

  assign root_choice = choice[LEVELS][0];

endmodule
