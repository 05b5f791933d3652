library (bad_SS_table) {
  time_unit : "1ps";
  cell (BUFx2_bad) {
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        cell_rise (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \
            "10.0, 12.5", \
            "11.0, fast" \
          );
        }
      }
    }
  }
}
