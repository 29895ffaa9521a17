/* Partition model at SS whose cell has another name, so that nothing stands for buffer_partition */
library (buffer_partition_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell ("buffer_partition_spare") {
    area : 9429.005;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 8.8793;
    }
  }
}
