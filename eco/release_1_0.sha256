824093d60089252a0e58074b7ba61865c313fc18e3c07b48571477968bbe35b9  6_final.def (release 1.0, run 09)
