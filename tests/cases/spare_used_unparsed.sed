# expect: line 2 is no spare entry
# an entry of the metal ECO's list without its placement status
2s/ PLACED$//
