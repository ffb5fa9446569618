# the setup of fs_rdata[0] at zero slews becomes 3 ns, far above any port register's
/^    pin("fs_rdata\[0\]") {$/,/^    pin(/{
  /timing_type : setup_rising;/,/values(/s/values("[-0-9.e]*,/values("3.0,/
}
