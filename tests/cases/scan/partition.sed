# scan enable of the first scan flop tied low
/sg13g2_sdfrbpq/ {
  :join
  /\.SCE(/! {
    N
    b join
  }
  s/\.SCE([^)]*)/.SCE(1'b0)/
  :rest
  n
  b rest
}
