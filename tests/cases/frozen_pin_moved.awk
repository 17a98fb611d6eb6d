# deliberate test bug: mesh_req_valid's pin one M5 track (48 nm) east along the north edge
/^    - mesh_req_valid \+ NET / { pin = 1 }
pin && /\+ FIXED \(/ { $4 = $4 + 48; pin = 0 }
{ print }
