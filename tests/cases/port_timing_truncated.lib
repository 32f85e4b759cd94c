/* Excerpt of the slow view, cut inside the setup table of book_tready, which scripts/port_timing.py must refuse. */
library (pelmo_mmp_slow) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  define (behind_joint_inputs, pin, boolean);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,318.751");
    index_2("0.1733,5.76,46.08,92.16");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1733,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,318.751");
    index_2("0.1733,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_4) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1733,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_5) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,318.751");
    index_2("0,5,10,20,40,80,160,319.834");
  }
  cell ("pelmo_mmp") {
    area : 38130.104;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("book_tlast") {
      direction : output;
      capacitance : 0.1733;
      rise_capacitance : 0.173312;
      rise_capacitance_range (0.173312, 0.173312);
      fall_capacitance : 0.173312;
      fall_capacitance_range (0.173312, 0.173312);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("482.59,502.54,634.02,783.55",\
 "493.51,513.46,644.94,794.47",\
 "500.26,520.21,651.69,801.22",\
 "509.32,529.27,660.75,810.27",\
 "520.27,540.22,671.7,821.23");
        }
        rise_transition(template_2) {
 values("9,17.22,27.27,48.23,91.39,178.54,353.51,703.35");
        }
        cell_fall(template_3) {
 values("485.5,494.41,517.1,602.36,715.63",\
 "496.42,505.33,528.02,613.28,726.55",\
 "503.17,512.08,534.77,620.03,733.3",\
 "512.23,521.14,543.83,629.09,742.36",\
 "523.18,532.09,554.78,640.04,753.31");
        }
        fall_transition(template_4) {
 values("9.11,15.02,37.18,67.83,130.36,256.42,509.44");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("613.81,633.8,765.26,914.79",\
 "624.69,644.67,776.14,925.67",\
 "631.42,651.4,782.87,932.4",\
 "640.47,660.45,791.92,941.45",\
 "651.36,671.34,802.81,952.34");
        }
        rise_transition(template_2) {
 values("9.22,17.4,27.4,48.3,91.42,178.56,353.52,703.35");
        }
        cell_fall(template_3) {
 values("632.5,641.42,664.06,749.31,862.57",\
 "643.38,652.29,674.94,760.18,873.45",\
 "650.11,659.02,681.67,766.91,880.18",\
 "659.16,668.07,690.72,775.96,889.23",\
 "670.04,678.96,701.61,786.85,900.11");
        }
        fall_transition(template_4) {
 values("9.32,15.2,37.28,67.93,130.45,256.5,509.53");
        }
      }
    }
    pin("book_tready") {
      direction : input;
      capacitance : 0.6799;
      rise_capacitance : 0.679860;
      rise_capacitance_range (0.540175, 0.679860);
      fall_capacitance : 0.679735;
      fall_capacitance_range (0.534145, 0.679735);
      max_transition : 319.83359;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_5) {
 values("197.54,195.74,193.93,190.53,183.91,173.5,158.99,138.65",\
 "199.03,197.23,195.42,192.02,185.4,174.99,160.48,140.14",\
 "200.55,198.74,196.93,193.54,186.91,176.5,161.99,141.66",\
 "203.68,201.87,200.06,196.67,190.04,179.63,165.12,144.79",\
 "208.97,207.16,205.35,201.96,195.33,184.92,170.41,150.08",\
 "216.03,214.22,212.41,209.02,202.39,191.98,177.47,157.14",\
 "225.53,223.72,221.92,218.52,211.9,201.49,186.97,166.64",\
 "236.96,235.15,233.35,229.95,223.33,212.92,198.41,178.07");
        }
        fall_constraint(template_5) {
 values("190.45,188.89,187.33,183.89,177.09,165.58,150.18,130.11",\
 "191.94,190.38,188.82,185.38,178.58,167.07,151.67,131.6",\
 "193.45,191.89,190.33,186.89,180.09,168.58,153.18,133.11",\
 "196.58,195.03,193.47,190.02,183.22,171.71,156.32,136.25",\
 "201.87,200.31,198.75,195.31,188.51,177,161.6,141.53",\
 "208.93,207.38,205.82,202.37,195.57,184.06,168.67,148.6",\
 "218.43,216.88,215.32,211.87,205.08,193.56,178.17,158.1",\
 "229.87,228.31,226.75,223.31,216.51,205,189.6,169.53");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_5) {
 values("-122.74,-120.74,-118.75,-114.99,-107.68,-96.17,-80.14,-57.61",\
 "-124.09,-122.09,-120.1,-116.34,-109.03,-97.52,-81.48,-58.96",\
 "-125.45,-123.45,-121.46,-117.71,-110.39,-98.88,-82.85,-60.32",\
 "-128.3,-126.3,-124.31,-120.56,-113.24,-101.73,-85.7,-63.17",\
