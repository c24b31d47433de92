# the late clock-to-output arc of adm0_admit drops to 100 ps at an ideal clock transition
/^    pin("adm0_admit") {$/,/^    }$/{
  /^        timing_type : rising_edge;$/{
    N
    /\n        cell_rise(/{
      n
      s/[0-9][0-9.]*/100/g
    }
  }
}
