# expect: FAIL hold classes: .* traced paths, not one for each mode and corner
$d
