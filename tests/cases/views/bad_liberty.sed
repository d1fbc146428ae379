# An SS timing model with one arc's figure changed: the setup of a rising
# pos_data[0] becomes -100 ps, so the view check must fail on the setup arcs
/^    pin("pos_data\[0\]") {$/,/^    }$/ {
  /timing_type : setup_rising;/,/values/ s/values("[^"]*")/values("-100.00000")/
}
