// Raw lane rate counters
package lane_rate_pkg;

  localparam int MaxLanes = 8;
  localparam int Phases = 2;
  localparam int Classes = 10;

  // Cycle classes of a busy lane
  localparam int Taken = 0;
  localparam int Bits = 1;
  localparam int FlagRead = 2;
  localparam int WriteSlot = 3;
  localparam int BankArbitration = 4;
  localparam int GroupStart = 5;
  localparam int GroupSkip = 6;
  localparam int StripeChange = 7;
  localparam int StripeGrant = 8;
  localparam int PassEnd = 9;

  function automatic string class_name(int index);
    case (index)
      Taken:           return "taken";
      Bits:            return "bits";
      FlagRead:        return "flag_read";
      WriteSlot:       return "write_slot";
      BankArbitration: return "bank_arbitration";
      GroupStart:      return "group_start";
      GroupSkip:       return "group_skip";
      StripeChange:    return "stripe_change";
      StripeGrant:     return "stripe_grant";
      PassEnd:         return "pass_end";
      default:         return "unknown";
    endcase
  endfunction

  // Phase of the run, set by the report
  int phase = 0;

  // Lanes, in the order in which their monitors start
  int lanes = 0;
  string lane_path [MaxLanes];
  int lane_type [MaxLanes];

  longint busy_cycles [MaxLanes][Phases];
  longint class_cycles [MaxLanes][Phases][Classes];
  longint pass_count [MaxLanes][Phases];
  longint denied_cycles [MaxLanes][Phases];
  longint class_errors = 0;
  longint peak_errors = 0;

  // Runs of consecutive column steps
  longint runs [MaxLanes][Phases];
  longint run_cycles [MaxLanes][Phases];
  longint run_columns [MaxLanes][Phases];
  longint full_runs [MaxLanes][Phases];
  longint shortest_run [MaxLanes][Phases];

  function automatic int add_lane(string path, int pass_type);
    if (lanes >= MaxLanes) begin
      $error("lane rate: more than %0d raw lanes", MaxLanes);
      return -1;
    end
    lane_path[lanes] = path;
    lane_type[lanes] = pass_type;
    for (int p = 0; p < Phases; p++) begin
      busy_cycles[lanes][p] = 0;
      pass_count[lanes][p] = 0;
      denied_cycles[lanes][p] = 0;
      runs[lanes][p] = 0;
      run_cycles[lanes][p] = 0;
      run_columns[lanes][p] = 0;
      full_runs[lanes][p] = 0;
      shortest_run[lanes][p] = -1;
      for (int c = 0; c < Classes; c++) begin
        class_cycles[lanes][p][c] = 0;
      end
    end
    lanes++;
    return lanes - 1;
  endfunction

endpackage
