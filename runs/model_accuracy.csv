view,corner,group,check,point,reference,reference_slack_ps,model_slack_ps,difference_ps,estimate
bank,SS,bank input,setup,u_bank4/req_reuse,flat,69.3,72.6,3.3,
bank,SS,bank input,setup,u_bank7/commit_tag[21],flat,96.0,98.2,2.2,
bank,SS,bank input,setup,u_bank7/commit_way[0],flat,96.8,100.2,3.4,
bank,SS,bank input,setup,u_bank7/req_reuse,flat,98.4,101.1,2.7,
bank,SS,bank input,setup,u_bank7/commit_tag[8],flat,102.6,105.9,3.3,
bank,SS,bank input,hold,u_bank1/fill_data[221],flat,224.9,224.8,-0.1,
bank,SS,bank input,hold,u_bank0/flush,flat,244.6,244.6,0.0,
bank,SS,bank input,hold,u_bank1/fill_data[28],flat,248.9,248.7,-0.2,
bank,SS,bank input,hold,u_bank1/fill_data[160],flat,248.9,248.6,-0.3,
bank,SS,bank input,hold,u_bank1/fill_data[31],flat,250.6,250.8,0.2,
bank,SS,bank output,setup,u_bank0/win_data[99],flat,124.3,120.1,-4.2,
bank,SS,bank output,setup,u_bank0/win_data[27],flat,132.9,133.2,0.3,
bank,SS,bank output,setup,u_bank0/win_data[233],flat,141.5,141.6,0.1,
bank,SS,bank output,setup,u_bank0/win_data[198],flat,142.3,140.8,-1.5,
bank,SS,bank output,setup,u_bank0/win_data[115],flat,143.5,143.4,-0.1,
bank,SS,bank output,hold,u_bank1/ret_way[1],flat,114.3,116.2,1.9,
bank,SS,bank output,hold,u_bank1/ret_way[0],flat,146.1,148.3,2.2,
bank,SS,bank output,hold,u_bank1/win_data[172],flat,180.7,187.6,6.9,
bank,SS,bank output,hold,u_bank1/win_data[11],flat,188.7,192.0,3.3,
bank,SS,bank output,hold,u_bank6/win_data[22],flat,201.3,204.9,3.6,
bank,FF,bank input,setup,u_bank7/commit_set[5],flat,522.3,524.3,2.0,
bank,FF,bank input,setup,u_bank7/commit_tag[17],flat,528.4,530.1,1.7,
bank,FF,bank input,setup,u_bank7/commit_tag[8],flat,530.0,531.7,1.7,
bank,FF,bank input,setup,u_bank7/commit_keep,flat,535.1,537.4,2.3,
bank,FF,bank input,setup,u_bank7/commit_way[0],flat,540.2,541.8,1.6,
bank,FF,bank input,hold,u_bank1/fill_data[31],flat,94.5,94.6,0.1,
bank,FF,bank input,hold,u_bank1/fill_data[28],flat,95.3,95.2,-0.1,
bank,FF,bank input,hold,u_bank1/fill_data[221],flat,98.3,98.2,-0.1,
bank,FF,bank input,hold,u_bank1/fill_data[160],flat,100.2,99.7,-0.5,
bank,FF,bank input,hold,u_bank1/alloc_valid,flat,102.0,102.6,0.6,
bank,FF,bank output,setup,u_bank0/win_data[14],flat,471.5,476.9,5.4,
bank,FF,bank output,setup,u_bank0/win_data[46],flat,478.5,483.0,4.5,
bank,FF,bank output,setup,u_bank0/win_data[8],flat,481.7,488.2,6.5,
bank,FF,bank output,setup,u_bank0/win_data[115],flat,483.3,484.3,1.0,
bank,FF,bank output,setup,u_bank0/win_data[5],flat,485.3,489.1,3.8,
bank,FF,bank output,hold,u_bank1/ret_way[1],flat,62.9,64.0,1.1,
bank,FF,bank output,hold,u_bank1/ret_way[0],flat,81.7,83.0,1.3,
bank,FF,bank output,hold,u_bank1/win_data[172],flat,114.9,116.9,2.0,
bank,FF,bank output,hold,u_bank1/win_data[11],flat,117.6,118.8,1.2,
bank,FF,bank output,hold,u_bank2/win_data[160],flat,118.7,117.8,-0.9,
top,SS,fetch input,setup,fetch_req_va[38],routed top,188.7,192.4,3.7,
top,SS,fetch input,hold,fetch_req_va[38],routed top,127.1,127.8,0.7,
top,SS,fetch input,setup,fetch_req_va[2],routed top,190.2,193.9,3.7,
top,SS,fetch input,hold,fetch_req_va[2],routed top,130.4,131.1,0.7,
top,SS,fetch output,setup,fetch_rsp_data[116],routed top,211.9,211.6,-0.3,
top,SS,fetch output,hold,fetch_rsp_data[116],routed top,326.4,330.4,4.0,
top,SS,fetch output,setup,fetch_rsp_data[52],routed top,251.3,250.9,-0.4,
top,SS,fetch output,hold,fetch_rsp_data[52],routed top,289.1,293.1,4.0,
top,SS,fill input,setup,fill_data[82],routed top,335.7,339.3,3.6,
top,SS,fill input,hold,fill_data[82],routed top,104.7,105.3,0.6,
top,SS,fill input,setup,fill_data[80],routed top,338.1,341.8,3.7,
top,SS,fill input,hold,fill_data[80],routed top,103.9,104.5,0.6,
top,SS,fill output,setup,fill_credit,routed top,434.0,433.7,-0.3,
top,SS,fill output,hold,fill_credit,routed top,201.9,205.9,4.0,
top,SS,snoop input,setup,snoop_addr[19],routed top,351.1,354.8,3.7,
top,SS,snoop input,hold,snoop_addr[19],routed top,94.2,94.9,0.7,
top,SS,snoop input,setup,snoop_addr[15],routed top,356.0,359.7,3.7,
top,SS,snoop input,hold,snoop_addr[15],routed top,93.8,94.5,0.7,
top,SS,snoop output,setup,snoop_rsp_valid,routed top,449.8,449.4,-0.4,
top,SS,snoop output,hold,snoop_rsp_valid,routed top,181.1,185.1,4.0,
top,SS,snoop output,setup,snoop_rsp_hit,routed top,465.0,464.6,-0.4,
top,SS,snoop output,hold,snoop_rsp_hit,routed top,173.6,177.7,4.1,
top,SS,ITLB tag input,setup,itlb_hit,routed top,150.9,154.5,3.6,
top,SS,ITLB tag input,hold,itlb_hit,routed top,116.0,116.8,0.8,
top,SS,ITLB tag input,setup,itlb_ptag[15],routed top,156.5,160.2,3.7,
top,SS,ITLB tag input,hold,itlb_ptag[15],routed top,112.5,113.2,0.7,
top,SS,AXI input,setup,s_axi_araddr[9],routed top,523.0,526.6,3.6,
top,SS,AXI input,hold,s_axi_araddr[9],routed top,115.5,116.2,0.7,
top,SS,AXI input,setup,s_axi_araddr[8],routed top,524.3,527.9,3.6,
top,SS,AXI input,hold,s_axi_araddr[8],routed top,114.8,115.5,0.7,
top,SS,AXI output,setup,s_axi_rdata[5],routed top,1116.0,1115.7,-0.3,
top,SS,AXI output,hold,s_axi_rdata[5],routed top,218.7,222.7,4.0,
top,SS,AXI output,setup,s_axi_rdata[2],routed top,1133.7,1133.4,-0.3,
top,SS,AXI output,hold,s_axi_rdata[2],routed top,189.5,193.5,4.0,
top,FF,fetch input,setup,fetch_req_va[38],routed top,383.7,385.3,1.6,
top,FF,fetch input,hold,fetch_req_va[38],routed top,46.0,46.2,0.2,
top,FF,fetch input,setup,fetch_req_va[11],routed top,383.8,385.3,1.5,
top,FF,fetch input,hold,fetch_req_va[11],routed top,49.9,50.2,0.3,
top,FF,fetch output,setup,fetch_rsp_data[137],routed top,417.3,417.1,-0.2,
top,FF,fetch output,hold,fetch_rsp_data[137],routed top,161.3,162.9,1.6,
top,FF,fetch output,setup,fetch_rsp_data[116],routed top,418.6,418.3,-0.3,
top,FF,fetch output,hold,fetch_rsp_data[116],routed top,162.0,163.7,1.7,
top,FF,fill input,setup,fill_valid,routed top,499.8,500.8,1.0,
top,FF,fill input,hold,fill_valid,routed top,31.6,32.4,0.8,
top,FF,fill input,setup,fill_data[45],routed top,502.1,503.6,1.5,
top,FF,fill input,hold,fill_data[45],routed top,48.3,48.5,0.2,
top,FF,fill output,setup,fill_credit,routed top,561.1,560.9,-0.2,
top,FF,fill output,hold,fill_credit,routed top,89.5,91.2,1.7,
top,FF,snoop input,setup,snoop_addr[19],routed top,520.8,522.3,1.5,
top,FF,snoop input,hold,snoop_addr[19],routed top,34.7,34.9,0.2,
top,FF,snoop input,setup,snoop_addr[15],routed top,521.1,522.7,1.6,
top,FF,snoop input,hold,snoop_addr[15],routed top,32.6,32.8,0.2,
top,FF,snoop output,setup,snoop_rsp_hit,routed top,567.9,567.7,-0.2,
top,FF,snoop output,hold,snoop_rsp_hit,routed top,82.3,84.0,1.7,
top,FF,snoop output,setup,snoop_rsp_valid,routed top,570.1,569.9,-0.2,
top,FF,snoop output,hold,snoop_rsp_valid,routed top,80.0,81.7,1.7,
top,FF,ITLB tag input,setup,itlb_hit,routed top,337.8,339.3,1.5,
top,FF,ITLB tag input,hold,itlb_hit,routed top,46.2,46.4,0.2,
top,FF,ITLB tag input,setup,itlb_ptag[15],routed top,338.3,339.8,1.5,
top,FF,ITLB tag input,hold,itlb_ptag[15],routed top,46.7,46.9,0.2,
top,FF,AXI input,setup,s_axi_araddr[9],routed top,954.9,956.4,1.5,
top,FF,AXI input,hold,s_axi_araddr[9],routed top,45.9,46.1,0.2,
top,FF,AXI input,setup,s_axi_araddr[8],routed top,955.5,957.0,1.5,
top,FF,AXI input,hold,s_axi_araddr[8],routed top,45.6,45.8,0.2,
top,FF,AXI output,setup,s_axi_rdata[5],routed top,1258.5,1258.2,-0.3,
top,FF,AXI output,hold,s_axi_rdata[5],routed top,95.8,97.5,1.7,
top,FF,AXI output,setup,s_axi_rdata[2],routed top,1267.1,1266.9,-0.2,
top,FF,AXI output,hold,s_axi_rdata[2],routed top,86.7,88.4,1.7,
