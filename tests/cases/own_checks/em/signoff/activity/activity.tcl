set "::so::activity(u1.X)" {1e+07 0.5}
set "::so::activity(ckbuf.X)" {1.66667e+08 0.5}
