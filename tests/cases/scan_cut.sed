# cut chain 3 at its end: its output buffer no longer drives scan_out[3]
s/\.X(scan_out\[3\])/.X()/
