9f55982ba2efd3eeb9e5f3a8c53eda62bf0dd63fab9cdda27025420fdeee10f9  build/flow/5_final.def
