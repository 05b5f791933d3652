library (empty_SS_cells) {
  time_unit : "1ps";
  cell (TAP_only) {
    area : 0.1;
  }
}
