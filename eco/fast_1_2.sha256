aa6e566b23afa8e1823a6ffec8ac71bb48b10c879787f13efddb25b4f5aae87e  6_final.def (release 1.2 fast grade, run 16)
