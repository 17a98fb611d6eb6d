# expect: FAIL power figures: the activity annotates
s/^set "::so::activity(/&lost./
