$1 == "PIN" && $2 == pin { skip = 1 }
!skip { print }
skip && $1 == "END" && $2 == pin { skip = 0 }
