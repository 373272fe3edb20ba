# the inverter that drives the rec_valid port becomes a buffer
/^ *INVx[0-9p]*_ASAP7_75t_[A-Z]* [^ ]* (\.A([^)]*),$/{
  N
  /\n *\.Y(rec_valid));$/s/INVx[0-9p]*_/BUFx2_/
}
