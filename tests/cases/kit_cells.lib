/* Liberty fixture of the kit update cases */
library (kit_cases) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  lu_table_template (delay_template) {
    variable_1 : input_net_transition;
    index_1 ("5, 10");
  }
  cell (INVxp67_ASAP7_75t_R) {
    area : 0.04374;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      timing () {
        related_pin : "A";
        cell_rise (delay_template) {
          index_1 ("5, 10");
          values ("10, 12", \
                  "14, 16");
        }
      }
    }
  }
  cell (INVx1_ASAP7_75t_R) {
    area : 0.04374;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      timing () {
        related_pin : "A";
        cell_rise (delay_template) {
          index_1 ("5, 10");
          values ("10, 12", \
                  "14, 16");
        }
      }
    }
  }
  cell (INVx2_ASAP7_75t_R) {
    area : 0.04374;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      timing () {
        related_pin : "A";
        cell_rise (delay_template) {
          index_1 ("5, 10");
          values ("10, 12", \
                  "14, 16");
        }
      }
    }
  }
  cell (INVx3_ASAP7_75t_R) {
    area : 0.04374;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      timing () {
        related_pin : "A";
        cell_rise (delay_template) {
          index_1 ("5, 10");
          values ("10, 12", \
                  "14, 16");
        }
      }
    }
  }
  cell (BUFx2_ASAP7_75t_R) {
    area : 0.05832;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
  cell (INVxp67_ASAP7_75t_L) {
    area : 0.04374;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      timing () {
        related_pin : "A";
        cell_rise (delay_template) {
          index_1 ("5, 10");
          values ("10, 12", \
                  "14, 16");
        }
      }
    }
  }
  cell (INVx1_ASAP7_75t_L) {
    area : 0.04374;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      timing () {
        related_pin : "A";
        cell_rise (delay_template) {
          index_1 ("5, 10");
          values ("10, 12", \
                  "14, 16");
        }
      }
    }
  }
  cell (INVx2_ASAP7_75t_L) {
    area : 0.04374;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      timing () {
        related_pin : "A";
        cell_rise (delay_template) {
          index_1 ("5, 10");
          values ("10, 12", \
                  "14, 16");
        }
      }
    }
  }
  cell (INVx3_ASAP7_75t_L) {
    area : 0.04374;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      timing () {
        related_pin : "A";
        cell_rise (delay_template) {
          index_1 ("5, 10");
          values ("10, 12", \
                  "14, 16");
        }
      }
    }
  }
  cell (BUFx2_ASAP7_75t_L) {
    area : 0.05832;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
  cell (INVxp67_ASAP7_75t_SL) {
    area : 0.04374;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      timing () {
        related_pin : "A";
        cell_rise (delay_template) {
          index_1 ("5, 10");
          values ("10, 12", \
                  "14, 16");
        }
      }
    }
  }
  cell (INVx1_ASAP7_75t_SL) {
    area : 0.04374;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      timing () {
        related_pin : "A";
        cell_rise (delay_template) {
          index_1 ("5, 10");
          values ("10, 12", \
                  "14, 16");
        }
      }
    }
  }
  cell (INVx2_ASAP7_75t_SL) {
    area : 0.04374;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      timing () {
        related_pin : "A";
        cell_rise (delay_template) {
          index_1 ("5, 10");
          values ("10, 12", \
                  "14, 16");
        }
      }
    }
  }
  cell (INVx3_ASAP7_75t_SL) {
    area : 0.04374;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      timing () {
        related_pin : "A";
        cell_rise (delay_template) {
          index_1 ("5, 10");
          values ("10, 12", \
                  "14, 16");
        }
      }
    }
  }
  cell (BUFx2_ASAP7_75t_SL) {
    area : 0.05832;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
  cell (ICGx1_ASAP7_75t_R) {
    area : 0.26244;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L , \
               L H L : - : H";
    }
    pin (CLK) {
      direction : input;
      clock : true;
      clock_gate_clock_pin : true;
    }
    pin (ENA) {
      direction : input;
      clock_gate_enable_pin : true;
    }
    pin (SE) {
      direction : input;
      clock_gate_test_pin : true;
    }
    pin (GCLK) {
      direction : output;
      clock_gate_out_pin : true;
      state_function : "CLK & IQ";
    }
  }
  cell (ICGx2_ASAP7_75t_R) {
    area : 0.26244;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L , \
               L H L : - : H";
    }
    pin (CLK) {
      direction : input;
      clock : true;
      clock_gate_clock_pin : true;
    }
    pin (ENA) {
      direction : input;
      clock_gate_enable_pin : true;
    }
    pin (SE) {
      direction : input;
      clock_gate_test_pin : true;
    }
    pin (GCLK) {
      direction : output;
      clock_gate_out_pin : true;
      state_function : "CLK & IQ";
    }
  }
  cell (DFFHQNx1_ASAP7_75t_SL) {
    area : 0.2916;
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
    area : 0.2916;
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.2916;
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (DHLx1_ASAP7_75t_SL) {
    area : 0.2187;
    latch (IQ, IQN) {
      enable : "CLK";
      data_in : "D";
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
  }
}
