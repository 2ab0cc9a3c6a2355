# host_req_data[100] one M5 track (0.048 um) east of its place
/^    - host_req_data\[100\] /,/FIXED/s/+ FIXED ( 38940 /+ FIXED ( 38988 /
