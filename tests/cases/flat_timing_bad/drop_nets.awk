# every 500th net of the partition loses its parasitics
/^\*D_NET/ { count++; skip = count % 500 == 0 }
!skip { print }
/^\*END/ { skip = 0 }
