# the cell that drives the rec_valid port changes polarity: a buffer becomes an inverter, an inverter
# a buffer, whichever the flow left there
/^ *\(BUF\|INV\)x[0-9a-z]*_ASAP7_75t_[A-Z]* [^ ]* (\.A([^)]*),$/{
  N
  /\n *\.Y(rec_valid));$/{
    s/^\( *\)BUFx[0-9a-z]*_/\1INVx2_/
    t
    s/^\( *\)INVx[0-9a-z]*_/\1BUFx2_/
  }
}
